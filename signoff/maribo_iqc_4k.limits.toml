# Maribo-IQC 4K top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"

[timing]
max_delay_ns = 8.68

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Every port, every mode
[[timing.port]]
driver = "sg13g2_buf_4"
load_ff = 10

# Input beat from the FFT
[[timing.port]]
name = "in_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.5]

# Corrected beat to the trigger block
[[timing.port]]
name = "out_*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 3.9]
load_ff = 20

# Register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 9.0]

# Scan shift: test pins, and every other port the shift clocks time
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput, latency and MBIST length, from the bench's FIGURE lines
[[goal]]
figure = "bench_bins_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# Outline at 56% utilization over the whole block: four lanes of about
# 998,500 um2 of cells and macros, plus about 275,000 um2 of the top's own
# cells and 151,467 um2 of macros, over 56%
[[goal]]
figure = "die_area_um2"
max = 7962000
