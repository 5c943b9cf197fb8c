# Maribo-IQC 4K lane partition, as built by the flow

include = "signoff/iqc_lane_4k.limits.toml"
design = "designs/iqc_lane_4k.json"

[files]
synth = "build/flow/iqc_lane_4k/synth.v"
def = "build/flow/iqc_lane_4k/final.def"
gds = "build/flow/iqc_lane_4k/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iqc_lane_4k.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_lane_4k.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iqc_lane_4k.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iqc_lane_4k.sdc"]

# Macros
# The 64x64 macro is the top's; the lane's bench runs the whole top around it.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by location; the RTL ties scan_out low"

# Lockup latches at the ends of the scan segments
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan segment ends in a lockup latch clocked by the lane, so that shift holds between lanes whatever their skew"

# Port budgets
# The lane's own budgets, one set for all four placed positions. Every port
# but clk, rst_n and scan is registered next to its pin on both sides, and
# gets about half the period on each side. rst_n comes from the top's lane
# reset register beside the pin and leaves most of the period to the lane's
# reset tree. The scan inputs come from the previous lane's lockup latch,
# which launches on the falling edge: they arrive by the period less that
# lane's scan_out budget, plus 0.3 ns of the top's wire.
[[timing.port]]
name = "rst_n"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 6.98]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 24.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10
