# Routed delays of the flat design for the netlist simulations, one corner a session

set top $::env(SDF_TOP)
set lane_module $::env(SDF_LANE)

foreach lib $::env(SDF_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(SDF_TOP_NETLIST)
read_verilog $::env(SDF_LANE_NETLIST)
link_design $top

# Parasitics
# The top's file comes first and each lane's follows under its instance
# path. In the other order the nets that cross a lane boundary keep the
# wires of one level only.
set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_module" *] {
    lappend lanes [get_full_name $cell]
}
if {![llength $lanes]} {
    puts "$top holds no instance of $lane_module"
    exit 1
}
read_spef $::env(SDF_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(SDF_LANE_SPEF)
}

# No clocks or constraints are read. The bench drives every input with an
# ideal edge, and without clocks every net, clock nets included, is timed
# with the slews that its drivers give it, in every mode at once.
report_parasitic_annotation -report_unannotated
write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUT)

puts "sdf written: [llength $lanes] lanes, $::env(SDF_OUT)"
