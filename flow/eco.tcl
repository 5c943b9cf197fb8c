# Electrical and timing ECO on the routed design

set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $routing_layers

# Repairs on the corners' parasitics, which equal sign-off's extraction up
# to the two extractors' differences: a few percent on short nets. Slew and
# load keep a margin of 10% for that, hold the routed stage's margin.
# The edit session opens on timed wires and may estimate some of them, so
# the corners' parasitics are read again after it opens.
read_routed_parasitics
begin_edits
read_routed_parasitics
repair_design -cap_margin 5 -slew_margin 10
# Setup is mended by sizing alone here. On the routed top a last endpoint a
# few picoseconds short of the margin took 695 buffers, 5,100 um2 that the
# utilization target does not have, and the detailed wires of 474 nets.
repair_timing -setup -setup_margin $setup_margin -skip_buffering
# Slack beyond the aim goes to power and area: cells off the critical paths
# are made smaller while their paths keep the aim.
repair_timing -recover_power 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
set result [route_edits $extraction_rules [list -droute_time_limit $route_time_limit]]
global_route -end_incremental
puts "eco: $result"

# Fill the gaps that moved cells left
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

# Reports on the corners' parasitics
read_routed_parasitics
report_check_types -max_capacitance -max_slew -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 > $build/10_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3 > $build/10_hold_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog $build/10_eco.v
