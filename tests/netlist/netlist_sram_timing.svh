// Timing of one SRAM port in the netlist checks' models, every figure from the SDF
`ifndef NETLIST_SRAM_TIMING_SVH
`define NETLIST_SRAM_TIMING_SVH

// The checks carry the access conditions under which the kit's timing views
// give them, so that the SDF's conditioned entries find them.
`define SRAM_PORT_TIMING(CLK, MEN, WEN, REN, ADDR, DIN, BM, DOUT, RW_ACCESS, W_ACCESS) \
    (posedge CLK *> DOUT) = 0; \
    $width(posedge CLK, 0); \
    $setup(posedge MEN, posedge CLK, 0); \
    $setup(negedge MEN, posedge CLK, 0); \
    $hold(posedge CLK, posedge MEN, 0); \
    $hold(posedge CLK, negedge MEN, 0); \
    $setup(posedge WEN &&& MEN, posedge CLK &&& MEN, 0); \
    $setup(negedge WEN &&& MEN, posedge CLK &&& MEN, 0); \
    $hold(posedge CLK &&& MEN, posedge WEN &&& MEN, 0); \
    $hold(posedge CLK &&& MEN, negedge WEN &&& MEN, 0); \
    $setup(posedge REN &&& MEN, posedge CLK &&& MEN, 0); \
    $setup(negedge REN &&& MEN, posedge CLK &&& MEN, 0); \
    $hold(posedge CLK &&& MEN, posedge REN &&& MEN, 0); \
    $hold(posedge CLK &&& MEN, negedge REN &&& MEN, 0); \
    $setup(posedge ADDR &&& RW_ACCESS, posedge CLK &&& RW_ACCESS, 0); \
    $setup(negedge ADDR &&& RW_ACCESS, posedge CLK &&& RW_ACCESS, 0); \
    $hold(posedge CLK &&& RW_ACCESS, posedge ADDR &&& RW_ACCESS, 0); \
    $hold(posedge CLK &&& RW_ACCESS, negedge ADDR &&& RW_ACCESS, 0); \
    $setup(posedge BM &&& RW_ACCESS, posedge CLK &&& RW_ACCESS, 0); \
    $setup(negedge BM &&& RW_ACCESS, posedge CLK &&& RW_ACCESS, 0); \
    $hold(posedge CLK &&& RW_ACCESS, posedge BM &&& RW_ACCESS, 0); \
    $hold(posedge CLK &&& RW_ACCESS, negedge BM &&& RW_ACCESS, 0); \
    $setup(posedge DIN &&& W_ACCESS, posedge CLK &&& W_ACCESS, 0); \
    $setup(negedge DIN &&& W_ACCESS, posedge CLK &&& W_ACCESS, 0); \
    $hold(posedge CLK &&& W_ACCESS, posedge DIN &&& W_ACCESS, 0); \
    $hold(posedge CLK &&& W_ACCESS, negedge DIN &&& W_ACCESS, 0);

`endif
