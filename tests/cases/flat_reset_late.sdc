# Read after the block's resolved constraints: the reset registers' paths bounded
# far under their delay to the SRAM enables, and held far over it through the clears
set reset_registers [get_cells {u_core_reset.stage* u_lane*_reset.stage*}]
set_max_delay 0.2 -from $reset_registers
set_min_delay 20.0 -from $reset_registers
