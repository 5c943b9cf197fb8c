# Hold ECO on the routed design, at the endpoints that sign-off's timer finds
# short of the target

set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $routing_layers

# The router's timer reads clock stages on resistive wires up to a tenth
# quicker than sign-off's at the fast corner, which made hold into the
# output registers 65 ps better in the flow than at sign-off. The endpoints
# come from sign-off's timer instead, and each gets one delay cell ahead of
# it per shortfall of a cell's delay.
set shortfalls {}
foreach list $::env(HOLD_LISTS) {
    set file [open $list]
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        lassign $line pin slack
        if {![dict exists $shortfalls $pin] || $slack < [dict get $shortfalls $pin]} {
            dict set shortfalls $pin $slack
        }
    }
    close $file
}

read_routed_parasitics
begin_edits
set inserted 0
dict for {name slack} $shortfalls {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold ECO: no pin $name"
    }
    set cells [expr {max(1, int(ceil(($hold_target - $slack) / $hold_cell_delay)))}]
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco
        incr inserted
    }
}
puts "hold ECO: $inserted delay cells at [dict size $shortfalls] endpoints"

# Slew ECO on the nets that sign-off's extraction reads over the target:
# one buffer a net, halfway between its driver and the far loads, which
# then stand on the buffer's net. Loads that are all SRAM pins get the
# buffer beside their pins instead: such a net is over the pins' own limit,
# and halfway along a lane's stack lies where no row is, so the buffer
# landed 355 um from its spot and still left the pins over their limit.
set file [open $::env(SLEW_LIST)]
set slow_loads {}
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "slew ECO: no pin [lindex $line 0]"
    }
    dict lappend slow_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
close $file
set block [ord::get_db_block]
set buffered {}
dict for {net pins} $slow_loads {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction==output"] 0]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
    set x1 0
    set y1 0
    set macro_loads 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lassign [$iterm getAvgXY] - x y
            incr macro_loads
        } else {
            lassign [[$iterm getInst] getLocation] x y
        }
        incr x1 $x
        incr y1 $y
    }
    set x1 [expr {$x1 / [llength $pins]}]
    set y1 [expr {$y1 / [llength $pins]}]
    if {$macro_loads == [llength $pins]} {
        set x0 $x1
        set y0 $y1
    }
    insert_buffer -buffer_cell $slew_cell -load_pins $pins -buffer_name slew_eco -net_name slew_eco
    set buffer [[sta::sta_to_db_pin [lindex [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"] 0]] getInst]
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffered $buffer
}
if {[llength $buffered]} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffered $inst] < 0
            && ![string match hold_eco* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
puts "slew ECO: [llength $buffered] buffers on [dict size $slow_loads] nets"
set result [route_edits $extraction_rules [list -droute_time_limit $route_time_limit]]
global_route -end_incremental
puts "hold eco: $result"

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

# Reports on the corners' parasitics
read_routed_parasitics
report_check_types -max_capacitance -max_slew -violators
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 > $build/11_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3 > $build/11_hold_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/11_hold.odb
write_def $build/11_hold.def
write_verilog $build/11_hold.v
