# Electrical ECO on the routed design

set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $routing_layers

# The routed repair sizes a driver only once its limit is broken, but sign-off
# reads the slow corner's wires with 12% more capacitance than this
# extraction. Drivers within 15% of a load limit are sized up or buffered
# here, and only the nets that change are routed again. Slew keeps 25%, since
# sign-off read 0.600 ns at a 64x64 macro's address pin where this extraction
# gave 0.486 ns (limit 0.595 ns), behind a gate whose input slew was 1.2 ns.
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
extract_parasitics {*}$extraction -for_timing
follow_edits
repair_design -cap_margin 15 -slew_margin 25
set result [follow_edits -detailed -extract_args $extraction -route_args [list -droute_time_limit $route_time_limit]]
global_route -end_incremental
puts "eco: $result"

# Fill the gaps that moved cells left
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

# Reports on extracted wires
extract_parasitics {*}$extraction -for_timing
report_check_types -max_capacitance -max_slew -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/10_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/10_hold_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog $build/10_eco.v
