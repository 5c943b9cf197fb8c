# Detailed placement and the placed timing reports

source flow/open.tcl

set_routing_layers -signal $routing_layers
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/6_setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew fanout} > $build/6_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/6_hold_ends.txt
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

write_db $build/6_detail.odb
write_def $build/6_detail.def
write_verilog $build/6_detail.v
