# Maribo-IQC lane partition, as built by the flow

include = "signoff/iqc_lane.limits.toml"
design = "designs/iqc_lane.json"

[files]
synth = "build/flow/iqc_lane/synth.v"
def = "build/flow/iqc_lane/placed.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/iqc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqc_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/iqc_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/iqc_lane.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains by location; the RTL ties scan_out low"
