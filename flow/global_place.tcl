# Global placement, then repair of slew, load and fanout on the placed wires

source flow/open.tcl

set_routing_layers -signal $routing_layers
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
global_connect

# Reports
report_design_area
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

write_db $build/4_global.odb
write_def $build/4_global.def
write_verilog $build/4_global.v
