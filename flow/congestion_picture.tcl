# Congestion map of a level after global routing, as a table of gcells
#
# The router's database can't be read here, so the placed and clock-tree
# database goes through OpenROAD's own global router with the level's
# layers and adjustments. Its heat map is only filled in a session with
# the viewer, and scripts/heat_map.py draws the table.

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source flow/$::env(LEVEL)/settings.tcl

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(PICTURE_OUT)
exit
