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
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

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
