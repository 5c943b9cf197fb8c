# Maribo-IQC 4K top level with its four hardened lanes, as built by the flow

include = "signoff/maribo_iqc_4k.limits.toml"
design = "designs/maribo_iqc_4k.json"

# The top is an 8 mm2 die whose deck runs in tiles, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/flow/maribo_iqc_4k/synth.v"
def = "build/flow/maribo_iqc_4k/final.def"
gds = "build/flow/maribo_iqc_4k/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/maribo_iqc_4k.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maribo_iqc_4k.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/maribo_iqc_4k.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/maribo_iqc_4k.sdc"]

# Macros and the hardened lane
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/tb_macro_pkg.sv", "tb/tb_bist_guard.sv", "tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv"]

[[macro]]
name = "iqc_lane_4k"
lef = "build/flow/iqc_lane_4k/abstract/iqc_lane_4k.lef"
gds = "build/flow/iqc_lane_4k/final.gds"
report = "build/signoff/iqc_lane_4k/report.json"
lib = { slow = "build/flow/iqc_lane_4k/abstract/iqc_lane_4k_slow.lib", typical = "build/flow/iqc_lane_4k/abstract/iqc_lane_4k_typical.lib", fast = "build/flow/iqc_lane_4k/abstract/iqc_lane_4k_fast.lib" }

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

# Scan outputs outside shift
# They follow the last flop of their chain and carry no function, and the
# SDC gives them the budget of their clock's other outputs.
[[timing.port]]
name = "scan_out[15]"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 4.3]

# Clock-domain crossings
# In test_mode every reset comes straight from the rst_n pin, past the
# synchronizers, and the tester holds it inactive around each capture edge.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "test_mode selects the rst_n pin as every reset; the tester holds it inactive while it pulses the capture clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "rst_n clears the first stage of the two-stage reset synchronizer in clk at once; the second stage takes its assertion and release on clk edges"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.stage"]
modes = ["func", "mbist"]
reason = "reg_rst_n asserts at once and is released through the two-stage reset synchronizer in reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_registers.core_ack", "u_registers.core_busy"]
reason = "request, acknowledge and busy levels of the register port's four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
reason = "the request's fields are held in reg_clk flops until the acknowledge, and the core samples them once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_rdata"]
reason = "the read data is held in clk flops while the acknowledge is raised, and the port takes it once the synchronized acknowledge is high"
