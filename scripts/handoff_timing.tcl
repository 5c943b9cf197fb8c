# Timing of the hand-off files alone in one mode and corner, held to the top's sign-off figures

package require json

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set check $::env(TIMING_CHECK)
set top $::env(TIMING_TOP)
set lane_module $::env(TIMING_LANE)
set report $::env(TIMING_REPORT)
set tolerance $::env(TIMING_TOLERANCE_NS)
set side [dict get {setup max hold min} $check]

foreach lib $::env(TIMING_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $top

set lanes [get_cells -filter "ref_name == $lane_module" *]
if {![llength $lanes]} {
    puts "FAIL  $check $mode: $top holds no instance of $lane_module"
    exit 1
}

# Constraints before parasitics, so that the port loads are timed with them
read_sdc $::env(TIMING_SDC)

# Parasitics
# The top's file comes first and the lane's follows under each lane
# instance. In the other order the nets that cross a lane boundary are left
# partly annotated. Either file may be left out, so that the check below
# can be seen to catch it.
if {$::env(TIMING_TOP_SPEF) ne ""} {
    read_spef $::env(TIMING_TOP_SPEF)
}
if {$::env(TIMING_LANE_SPEF) ne ""} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(TIMING_LANE_SPEF)
    }
}

set summary [open $report.txt w]
set failed 0
proc line {text} {
    puts $::summary $text
    puts $text
}
line "data  $::env(TIMING_NETLIST) with [llength $lanes] lanes, $::env(TIMING_SDC), $corner"

# Every net that reaches a load must carry extracted parasitics. The routed
# levels keep a few repair buffers whose output drives nothing, and those
# have none to carry.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
set loadless 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        incr missing
        continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        incr missing
    } else {
        incr loadless
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    line "FAIL  parasitics $mode $corner: the annotation report gives no count"
    set failed 1
} elseif {$missing} {
    line "FAIL  parasitics $mode $corner: $missing nets with loads lack extracted parasitics"
    set failed 1
} else {
    line "pass  parasitics $mode $corner: every net with a load annotated, $loadless drivers without a load"
}

# Paths that sign-off times at the top
# Sign-off times the top with the lane as its timing view, so its figure
# covers the top's own paths and those into and out of the lanes. Paths
# that start and end inside one lane belong to the lane's sign-off; they are
# reported here but not compared.
proc worst {args} {
    set best {}
    foreach path [find_timing_paths -path_delay $::side -group_path_count 1 -sort_by_slack {*}$args] {
        set slack [get_property $path slack]
        if {![llength $best] || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

set lane_inputs [get_pins -of_objects $lanes -filter "direction == input"]
set top_cells [get_cells -filter "ref_name != $lane_module" *]
set found {}
foreach candidate [list [worst -through $lane_inputs] [worst -to $top_cells] [worst -to [all_outputs]]] {
    if {[llength $candidate]} {
        lappend found $candidate
    }
}
set found [lsort -real -index 0 $found]
set everything [worst]

# Comparison with the sign-off figure
set figures [dict get [json::json2dict [read [open $::env(TIMING_SIGNOFF_REPORT)]]] figures]
set key ${check}_slack_${mode}_${corner}_ns
if {![dict exists $figures $key]} {
    line "FAIL  $check $mode $corner: the sign-off report has no figure $key"
    set failed 1
} elseif {![llength $found]} {
    line "FAIL  $check $mode $corner: no path timed at the top"
    set failed 1
} else {
    set signed [dict get $figures $key]
    lassign [lindex $found 0] slack from to
    set difference [expr {$slack - $signed}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    line [format "%-5s %-5s %-7s %-16s %7.4f ns, sign-off %7.4f ns, difference %+.4f ns  %s -> %s" \
        $verdict $check $mode $corner $slack $signed $difference $from $to]
}
if {[llength $everything]} {
    line [format "note  %-5s %-7s %-16s %7.3f ns over every path, inside the lanes too  %s -> %s" \
        $check $mode $corner {*}$everything]
}
close $summary

# The make targets take a run as measured only when this line is printed.
puts "hand-off timing complete: $mode $corner"
if {$failed} {
    exit 1
}
