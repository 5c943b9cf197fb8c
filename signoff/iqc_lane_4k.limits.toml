# Maribo-IQC 4K lane partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 23000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline at about 57% utilization: about 206,000 um2 of cells and three
# 1024x32 macros of 264,169 um2, so that the top's band keeps its routable
# height within the die that 56% gives over the whole block
[[goal]]
figure = "die_area_um2"
max = 1760000
