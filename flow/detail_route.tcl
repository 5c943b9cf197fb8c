# Antenna repair, fill cells and detailed routing

set ::clock_tree_built 1
source flow/open.tcl

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Fill without decap cells, whose Metal1 breaks the kit's spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

proc write_route {} {
    write_db $::build/9_route.odb
    write_def $::build/9_route.def
    write_verilog $::build/9_route.v
}

# A route that does not close stops at the time limit with its violations
# left. It is written at once, so that sign-off can count them, and gets no
# repair or timing report, since extraction refuses shorted nets.
detailed_route -output_drc $build/9_route_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit
set left [finish_detailed_route]
write_route
if {$left} {
    puts "route: $left violations left, no repair on extracted wires"
    return
}

# Repair on extracted wires, which route and extract again after each round.
# Its rounds extract at nominal capacitance, so hold keeps a margin at the
# SRAM inputs, and slew and load a margin of 15%, for the 12% that sign-off
# adds at the slow corner. The ECO stage then repairs on the corners' own
# parasitics.
repair_on_extracted_wires $extraction_rules $routed_setup_margin $routed_hold_margin {-cap_margin 15 -slew_margin 15} \
    [list -droute_time_limit $route_time_limit] $recover_area
check_antennas

# Reports on the corners' parasitics
read_routed_parasitics
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/9_setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew fanout} > $build/9_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/9_hold_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_route
