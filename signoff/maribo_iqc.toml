# Maribo-IQC top level with its four hardened lanes, as built by the flow

include = "signoff/maribo_iqc.limits.toml"
design = "designs/maribo_iqc.json"

[files]
synth = "build/flow/maribo_iqc/synth.v"
def = "build/flow/maribo_iqc/placed.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/maribo_iqc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maribo_iqc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/maribo_iqc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/maribo_iqc.sdc"]

# Macros and the hardened lane
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "iqc_lane"
lef = "build/flow/iqc_lane/abstract/iqc_lane.lef"
lib = { slow = "build/flow/iqc_lane/abstract/iqc_lane_slow.lib", typical = "build/flow/iqc_lane/abstract/iqc_lane_typical.lib", fast = "build/flow/iqc_lane/abstract/iqc_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by location; the RTL ties scan_out low"

# Test pins outside shift
# test_mode and scan_en hold still outside shift, and scan_in is not read
# there, so their inputs get a short budget of 1 ns. In the layout's own
# mode, which leaves scan_en free, the scan inputs then reach the first
# lane's scan pins within the lane's budget.
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.0]
