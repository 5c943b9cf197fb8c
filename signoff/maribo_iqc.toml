# Maribo-IQC top level with its four hardened lanes, as built by the flow

include = "signoff/maribo_iqc.limits.toml"
design = "designs/maribo_iqc.json"

# The top is a 6 mm2 die whose deck runs in tiles, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/flow/maribo_iqc/synth.v"
def = "build/flow/maribo_iqc/final.def"
gds = "build/flow/maribo_iqc/final.gds"

# The 122.88 MHz grade: the core clock's period, a goal of the project
# within the specification's longest period
[[goal]]
figure = "period_ns"
max = 8.138

# Release 2.1: the block's power at the workload run, 10% under release
# 2.0's 112.2 mW, a goal of the project
[[goal]]
figure = "power_mw"
max = 101.0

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
gds = "build/flow/iqc_lane/final.gds"
report = "build/signoff/iqc_lane/report.json"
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
