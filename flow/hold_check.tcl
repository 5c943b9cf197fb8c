# Hold at one corner as sign-off reads it: the routed level extracted and
# timed by sign-off's own tools, and the endpoints short of the target

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBERTY) {
    read_liberty $lib
}
set level $::env(LEVEL)
source flow/$level/settings.tcl
read_def $::env(HOLD_DEF)

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Parasitics by sign-off's own extractor, which made hold at the top 65 ps
# worse than the router's extraction did
source flow/corners.tcl
set spef [file rootname $::env(HOLD_OUT)].spef
extract_for_corner $spef $::env(HOLD_CORNER)
read_spef $spef

set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $out
puts "hold check: $count endpoints under $hold_target ns"

# Slew as sign-off reads it, at the slow corner: the load pins of each net
# whose driver or loads stand over the target, or over their own limit. The
# routed repairs can leave such nets: with a tenth of the cut resistance in
# their extraction they left two of the top's nets at 1.94 and 2.23 ns, and
# with the LEF's, one macro input over its limit. A 64x64 macro's inputs have a
# limit of 0.595 ns, under the target: one such input, behind a delay cell
# 200 um away, stood at 0.93 ns.
if {$::env(HOLD_CORNER) eq "slow"} {
    set loads {}
    proc add_slow_pin {pin slew} {
        upvar loads loads
        if {[get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
            foreach load [get_pins -of_objects $net -filter "direction==input"] {
                dict set loads [get_full_name $load] $slew
            }
        } else {
            dict set loads [get_full_name $pin] $slew
        }
    }
    foreach pin [get_pins -hierarchical *] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $slew_target} continue
        add_slow_pin $pin $slew
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set over 0
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
        incr over
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            if {[llength [get_ports -quiet $name]]} {
                puts "slew check: port $name over its limit, left to the repairs"
                continue
            }
            error "slew check: no pin $name in the slew report"
        }
        add_slow_pin $pin [get_property $pin slew_max]
    }
    set out [open [file rootname $::env(HOLD_OUT)]_slew.txt w]
    dict for {name slew} $loads {
        puts $out [list $name $slew]
    }
    close $out
    puts "slew check: $over pins over their limit; [dict size $loads] load pins on nets over $slew_target ns or a limit"
}
