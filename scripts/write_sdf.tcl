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

# Mean clock arrival of the top's own registers
# The port budgets count from this mean, and so does the scan bench's drop
# of scan_en. The clock is defined only now, with an ideal edge at its pin
# and no derate, so that the figure is timed with the SDF's own delays.
create_clock -name clk -period 100 [get_ports clk]
set_propagated_clock [get_clocks clk]
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        puts "$name has no clock arrival"
        exit 1
    }
    lappend arrivals $arrival
}
if {![llength $arrivals]} {
    puts "$top has no register of its own on clk"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(SDF_ARRIVAL_OUT) w]
puts $file [format %.3f $mean]
close $file
puts [format "clock arrival written: mean %.3f ns over %d registers of %s, %.3f to %.3f" $mean [llength $arrivals] $top \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
