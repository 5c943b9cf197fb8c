# Flat timing of the top with every lane as its own routed netlist, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set lane_module $::env(FLAT_LANE)
set report $::env(FLAT_REPORT)

foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design $top

set lanes {}
foreach cell [get_cells -filter "ref_name == $lane_module" *] {
    lappend lanes [get_full_name $cell]
}
if {![llength $lanes]} {
    puts "FAIL  flat $mode $corner: $top holds no instance of $lane_module"
    exit 1
}

# Parasitics
# The top's file must come first. A lane's file read under its instance path
# adds its port nets to the top's net at the lane pin, where the top's file
# replaces whatever a net held. Read the other way round, a net that crosses
# a lane boundary keeps the wires of one level only. The pair is read once,
# after the constraints: a port load set after a parasitics file is not
# timed until the file is read again, and a lane's file read a second time
# adds to the wires that it gave the first time (with the resolved
# constraints, a second reading made the lanes' paths up to 4.6 ns longer).
proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $::lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}

# Constraints
# The top's constraints come resolved for the mode, with the port budgets at
# the mean clock arrival of the top's own registers, as sign-off and the
# hand-off place them (the helper, run here, would take the lanes' registers
# into the mean as well). A case may add constraints of its own after them.
set SIGNOFF_MODE $mode
set clock_tree_built 1
set sdc $::env(FLAT_SDC)
read_sdc $sdc
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    read_sdc $::env(FLAT_EXTRA_SDC)
    append sdc " and $::env(FLAT_EXTRA_SDC)"
}
set_propagated_clock [all_clocks]
read_parasitics

set summary [open $report.txt w]
set failed 0
proc line {text} {
    puts $::summary $text
    puts $text
}
line "data  top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF), [llength $lanes] lanes $::env(FLAT_LANE_NETLIST) with $::env(FLAT_LANE_SPEF), constraints $sdc"

# Annotation
# Every driver must see all of its loads in its extracted network. A driver
# in the first list of the report with no load at all is a repair buffer
# left without a load, with no wire to extract, and is only counted.
report_parasitic_annotation -report_unannotated > $report.annotation.txt
set annotation [read [set file [open $report.annotation.txt]]]
close $file
set counts [dict create]
set unannotated {}
set partial {}
set section ""
foreach text [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count section]} {
        dict set counts $section $count
        continue
    }
    if {[regexp {^ (\S+)$} $text -> name]} {
        switch $section {
            unannotated {lappend unannotated $name}
            "partially unannotated" {lappend partial $name}
        }
    }
}
set loaded 0
set loadless 0
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    # A spare cell's open output has no net at all (the timer gives NULL),
    # so nothing to annotate.
    if {[llength $pin] && (![llength $net] || $net eq "NULL")} {
        incr loadless
    } elseif {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr loadless
    } else {
        incr loaded
    }
}
if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
    || [dict get $counts "partially unannotated"] != [llength $partial]} {
    line "FAIL  annotation $mode $corner: the annotation report could not be read ($report.annotation.txt)"
    set failed 1
} else {
    set verdict [expr {$loaded + [llength $partial] ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    line [format "%-5s annotation %-7s %-16s %d drivers partly annotated, %d with loads unannotated, %d without a load" \
        $verdict $mode $corner [llength $partial] $loaded $loadless]
}

# Setup and hold
foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violators [sta::endpoint_violation_count $side]
    set verdict [expr {$wns < 0 ? "FAIL" : "pass"}]
    if {$wns < 0} {
        set failed 1
    }
    line [format "%-5s %-5s %-7s %-18s WNS %8.3f ns  TNS %9.3f ns  %d failing endpoints" \
        $verdict $check $mode $corner $wns $tns $violators]
}

# Paths that cross a lane boundary, lane to top, top to lane or lane to lane
set boundary {}
foreach lane $lanes {
    lappend boundary {*}[get_pins $lane/*]
}
foreach {check side} {setup max hold min} {
    puts $summary "\nWorst $check paths across a lane boundary, $mode, $corner"
    foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -sort_by_slack] {
        puts $summary [format "%8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -through $boundary -fields {slew capacitance fanout} -digits 3 > $report.cross_$check.txt
}
report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $report.setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $report.hold_ends.txt
close $summary

# Slew and load of every pin
# Every pin with a limit is listed, and a listing as long as its count
# would be cut, so the count is set far above the design's pins. The slew
# listing is judged by make against its own limit. The worst load of each
# level is named here, with its net.
set_cmd_units -time ns -capacitance pF
set listed 10000000
set file [open $report.slew.txt w]
puts $file "lanes  $lanes"
close $file
report_check_types -max_slew -max_count $listed -digits 4 >> $report.slew.txt
set file [open $report.slew.txt a]
puts $file "listed  max_count $listed"
close $file
report_check_types -max_capacitance -max_count $listed -digits 4 > $report.load_pins.txt
set file [open $report.load_pins.txt]
set loads [open $report.load.txt w]
set worst [dict create]
set drivers 0
set unread 0
while {[gets $file text] >= 0} {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)$} $text -> name limit value]} {
        incr drivers
        set level top
        foreach lane $lanes {
            if {[string match $lane/* $name]} {
                set level lane
            }
        }
        if {![dict exists $worst $level] || $value > [lindex [dict get $worst $level] 0]} {
            dict set worst $level [list $value $limit $name]
        }
    } elseif {![regexp {^(max capacitance|Pin\s+Limit\s+Cap\s+Slack|-+|)$} $text]} {
        puts $loads "unread  $text"
        incr unread
    }
}
close $file
foreach level {lane top} {
    if {![dict exists $worst $level]} {
        puts $loads "missing  $level has no driver with a load limit"
        continue
    }
    lassign [dict get $worst $level] value limit name
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $loads [format "load  %-4s %8.1f fF  limit %6.1f fF  net %s  driver %s" $level [expr {$value * 1000}] [expr {$limit * 1000}] $net $name]
}
puts $loads "listed  $drivers drivers, $unread lines unread"
close $loads

# Lane port groups
# Every lane pin must fall in exactly one group. A pin in none or in two is
# written as such, and the table of lane budgets refuses the report.
set groups $::env(FLAT_PORT_GROUPS)
set ports [open $report.lane_ports.txt w]
puts $ports "run  $mode $corner  top $::env(FLAT_TOP_DATA)"
foreach lane $lanes {
    set members [dict create]
    foreach pin [get_pins $lane/*] {
        set name [string range [get_full_name $pin] [string length $lane/] end]
        set found {}
        foreach group $groups {
            if {[string match $group* $name]} {
                lappend found $group
            }
        }
        if {[llength $found] != 1} {
            puts $ports "ungrouped  $lane $name  [llength $found] groups"
            continue
        }
        dict lappend members [lindex $found 0] $pin
    }

    # Worst path through the group's pins, from the pin or to it
    foreach group $groups {
        if {![dict exists $members $group]} {
            puts $ports "empty  $lane $group"
            continue
        }
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -through [dict get $members $group] -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts $ports [format "slack  %s %s %s  none" $lane $group $check]
                continue
            }
            set path [lindex $paths 0]
            puts $ports [format "slack  %s %s %s  %.3f  %s -> %s" $lane $group $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts $ports "complete  $mode $corner  [llength $lanes] lanes  [llength $groups] groups"
close $ports

# Clock latency at every edge-triggered register, by level
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS)} {
    set limit $::env(FLAT_SKEW_LIMIT)
    set clocks [open $report.clocks.txt w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latency {}
        foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
            set full [get_full_name $pin]
            set level top
            foreach lane $lanes {
                if {[string match $lane/* $full]} {
                    set level $lane
                }
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                puts $clocks "FAIL  clocks $name $corner: $full has no clock arrival"
                set failed 1
                continue
            }
            dict lappend latency $level $arrival
        }
        if {![dict exists $latency top]} {
            puts $clocks "FAIL  clocks $name $corner: the top has no register on $name"
            set failed 1
            continue
        }
        set everything [concat {*}[dict values $latency]]
        set top_mean [expr {[tcl::mathop::+ {*}[dict get $latency top]] / [llength [dict get $latency top]]}]
        dict for {level values} $latency {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set spread [expr {max($high - $mean, $mean - $low)}]
            set offset [expr {$mean - $top_mean}]
            set entry ""
            if {$level ne "top"} {
                set driver [get_pins -of_objects [get_nets -of_objects [get_pins $level/clk]] -filter "direction == output"]
                set at_pin [get_property [lindex $driver 0] arrival_max_rise]
                set entry [format ", %.3f at its clk pin and %.3f inside" $at_pin [expr {$mean - $at_pin}]]
            }
            set ok [expr {$spread <= $limit && abs($offset) <= $limit}]
            if {!$ok} {
                set failed 1
            }
            puts $clocks [format "%-5s clocks %-7s %-16s %-7s %4d registers  latency %.3f to %.3f, mean %.3f%s  skew %.3f  farthest from the mean %.3f  mean against the top's %+.3f" \
                [expr {$ok ? "pass" : "FAIL"}] $name $corner $level [llength $values] $low $high $mean $entry [expr {$high - $low}] $spread $offset]
        }
        set low [tcl::mathfunc::min {*}$everything]
        set high [tcl::mathfunc::max {*}$everything]
        puts $clocks [format "note  clocks %-7s %-16s %-7s %4d registers  latency %.3f to %.3f  skew %.3f across the levels" \
            $name $corner all [llength $everything] $low $high [expr {$high - $low}]]
    }
    puts $clocks "Each register is held within $limit ns of its level's mean latency, and each lane's mean within $limit ns of the top's."
    close $clocks
    puts [exec cat $report.clocks.txt]
}

# Reset assertion
# rst_n reaches the clk logic through the core and lane reset registers on a
# clock edge. From that edge every SRAM enable is held low by the reset level
# itself, on paths that are timed like any other (setup to the enables). The
# flops that the reset clears change later, behind the reset tree, and the
# access that the macros took on the entry edge must see none of that before
# their hold time is over (hold through the clears to every SRAM pin). The
# timer leaves clear arcs out of every path above, so they are switched on
# here alone. The paths through the clears to other endpoints are reported,
# not judged: they end in flops that the reset holds, or in flops without
# reset whose next value nothing reads before the reset ends.
if {$mode in {func mbist}} {
    set sources [get_cells -quiet {u_core_reset.stage* u_lane*_reset.stage*}]
    set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set sram_pins [get_pins -quiet -of_objects $srams -filter "direction == input"]
    set enables {}
    foreach pin $sram_pins {
        if {[regexp {/[AB]_MEN$} [get_full_name $pin]]} {
            lappend enables $pin
        }
    }
    set clears [get_pins -quiet -hierarchical */RESET_B]
    set summary [open $report.txt a]
    set file [open $report.reset.txt w]
    if {![llength $sources] || ![llength $enables] || ![llength $clears]} {
        close $file
        line [format "FAIL  reset %-7s %-16s found %d reset registers, %d SRAM enables, %d clear pins" \
            $mode $corner [llength $sources] [llength $enables] [llength $clears]]
        set failed 1
    } else {
        # Judged: setup to the enables at the first edge of reset, hold through the clears
        set judged [list \
            setup max enables [list -to $enables] "to the SRAM enables" \
            hold min clears [list -through $clears -to $sram_pins] "through the clears to the SRAM pins"]
        foreach {check side kind limits text} $judged {
            set ::sta_preset_clear_arcs_enabled [expr {$kind eq "clears"}]
            set paths [find_timing_paths -path_delay $side -from $sources {*}$limits -group_path_count 10 -sort_by_slack]
            if {![llength $paths]} {
                line [format "FAIL  reset %-5s %-7s %-16s no path from the reset registers %s" $check $mode $corner $text]
                set failed 1
                continue
            }
            set worst [get_property [lindex $paths 0] slack]
            if {$worst < 0} {
                set failed 1
            }
            line [format "%-5s reset %-5s %-7s %-16s worst %8.3f ns %s, %s" [expr {$worst < 0 ? "FAIL" : "pass"}] \
                $check $mode $corner $worst $text [get_full_name [get_property [lindex $paths 0] endpoint]]]
            foreach path $paths {
                puts $file [format "%s %s %8.3f  %s -> %s" $check $kind [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }

        # Reported: setup through the clears, to the SRAM pins and to every endpoint
        set ::sta_preset_clear_arcs_enabled 1
        foreach {scope limits} [list "SRAM pins" [list -to $sram_pins] "every endpoint" {}] {
            set paths [find_timing_paths -path_delay max -from $sources -through $clears {*}$limits -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                line [format "note  reset setup %-7s %-16s %8.3f ns through the clears to %s, %s (not judged)" $mode $corner \
                    [get_property [lindex $paths 0] slack] $scope [get_full_name [get_property [lindex $paths 0] endpoint]]]
            }
        }
        close $file
        report_checks -path_delay min -from $sources -through $clears -to $sram_pins -fields {slew fanout} -digits 3 >> $report.reset.txt
        set ::sta_preset_clear_arcs_enabled 0
        report_checks -path_delay max -from $sources -to $enables -fields {slew fanout} -digits 3 >> $report.reset.txt
    }
    close $summary
}

# The make targets take a run as measured only when this line is printed.
puts "flat run complete: $mode $corner"
if {$failed} {
    exit 1
}
