# Routed lane's power at the typical corner, once for each activity of the workload

set out $::env(POWER_OUT)
set period $::env(POWER_PERIOD_NS)
set threshold $::env(POWER_ANNOTATED_PCT)

# The SRAMs draw their power from the kit's Liberty. Each rising edge of a
# port's clock costs the energy of the access that its enables select, and
# the share of edges given to each access is the share of the run in which
# those enables were high, taken as independent.
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_LANE)
read_spef $::env(POWER_SPEF)
set SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set lane_nets [llength [get_nets *]]
set failed 0
set report [open $out/lane_power.txt w]
proc verdict {ok text} {
    set line "[expr {$ok ? "pass" : "FAIL"}]  $text"
    puts $::report $line
    puts $line
    if {!$ok} {
        set ::failed 1
    }
}

# Each activity is a SAIF file by net, which read_saif can't take, since it
# looks up pins. Every pin on a net gets the net's toggle rate and its share
# of time at 1, and an input port gets its own net's. A net that is unknown
# over the whole run (a BIST register whose clock is stopped) toggles never.
set units {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set scope [split $::env(POWER_SCOPE) .]
set groups {Sequential Combinational Clock Macro Pad Total}
foreach run $::env(POWER_RUNS) {
    set label [lindex $run 0]
    set file [open [lindex $run 1]]
    set path {}
    set matched 0
    set unmatched 0
    set unknown 0
    set duration_ns 0.0
    while {[gets $file line] >= 0} {
        if {[regexp {^\(TIMESCALE (\d+) ?(\S+)\)} $line -> count unit]} {
            set tick_ns [expr {$count * [dict get $units $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)} $line -> ticks]} {
            set duration_ns [expr {$ticks * $tick_ns}]
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$line eq "(NET"} {
            lappend path {}
        } elseif {$line eq ")"} {
            set path [lrange $path 0 end-1]
        } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name low high x toggles]} {
            if {[lrange $path 0 end-1] ne $scope} continue
            set name [string map {\\ {}} $name]
            set net [get_nets -quiet $name]
            if {$net eq ""} {
                incr unmatched
                continue
            }
            incr matched
            set density [expr {$toggles / $duration_ns}]
            if {$low + $high == 0} {
                set duty 0.5
                incr unknown
            } else {
                set duty [expr {double($high) / ($low + $high)}]
            }
            set net_pins [get_pins -quiet -of_objects $net]
            if {[llength $net_pins]} {
                set_power_activity -pins $net_pins -density $density -duty $duty
            }
            set port [get_ports -quiet $name]
            if {$port ne "" && [get_property $port direction] eq "input"} {
                set_power_activity -input_ports $port -density $density -duty $duty
            }
        }
    }
    close $file

    # Coverage
    with_output_to_variable annotation {
        report_activity_annotation -report_unannotated
    }
    set unannotated_file [open $out/unannotated_$label.txt w]
    puts $unannotated_file $annotation
    close $unannotated_file
    set total_pins 0
    set annotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr total_pins $count
            if {$source ne "unannotated"} {
                incr annotated $count
            }
        }
    }
    set net_share [expr {$lane_nets ? 100.0 * $matched / $lane_nets : 0.0}]
    set pin_share [expr {$total_pins ? 100.0 * $annotated / $total_pins : 0.0}]
    verdict [expr {$net_share >= $threshold && $pin_share >= $threshold}] \
        [format "%s: activity of %d of %d nets (%.1f%%) and %d of %d pins (%.1f%%), at least %s%%, %d nets unknown all run, %d not in the lane" \
            $label $matched $lane_nets $net_share $annotated $total_pins $pin_share $threshold $unknown $unmatched]

    # Time span against the workload's cycles
    set cycles [lindex $run 2]
    set workload_ns [expr {$cycles * $period}]
    verdict [expr {$cycles > 0 && abs($duration_ns - $workload_ns) <= $period}] \
        [format "%s: run of %.3f ns, workload of %d cycles (%.3f ns), within one period" \
            $label $duration_ns $cycles $workload_ns]
    set spans($label) $duration_ns

    with_output_to_variable power {
        report_power -digits 5
    }
    set power_file [open $out/power_$label.rpt w]
    puts $power_file $power
    close $power_file
    foreach group $groups {
        set values [lrange [regexp -line -inline "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power] 1 end]
        if {[llength $values] != 4} {
            verdict 0 "$label: no $group row in the power report"
            set values {0 0 0 0}
        }
        set figures($label,$group) $values
    }
}

# Both runs must cover the same work over about the same time. The bench's
# register accesses cross from reg_clk, which is asynchronous to clk, so a
# run with routed delays can see a crossing one reg_clk edge later than a run
# without and end a few core cycles apart (the Makefile has already held the
# two runs' beats and tone updates equal). The spans may differ by at most
# 0.1% of the first, a few core cycles in the workload's 11,000.
set labels [lmap run $::env(POWER_RUNS) {lindex $run 0}]
set first [lindex $labels 0]
set span_tolerance 0.001
foreach label [lrange $labels 1 end] {
    set apart [expr {abs($spans($label) - $spans($first))}]
    verdict [expr {$apart <= $span_tolerance * $spans($first)}] \
        [format "%s and %s: runs of %.3f and %.3f ns, %.3f ns apart, at most %.1f%%" \
            $first $label $spans($first) $spans($label) $apart [expr {100.0 * $span_tolerance}]]
}

# Figures
puts $report ""
puts $report "Lane power at $::env(POWER_CORNER), workload, activity of $::env(POWER_SCOPE)"
puts $report "netlist $::env(POWER_NETLIST)"
puts $report "extraction $::env(POWER_SPEF)"
puts $report ""
set header [format "%-14s" "group (mW)"]
foreach label $labels {
    append header [format "%12s" $label]
}
append header [format "%12s" difference]
puts $report $header
set milliwatts {value {format %.3f [expr {$value * 1e3}]}}
foreach group $groups {
    set line [format "%-14s" $group]
    foreach label $labels {
        append line [format "%12s" [apply $milliwatts [lindex $figures($label,$group) 3]]]
    }
    set difference [expr {[lindex $figures($first,$group) 3] - [lindex $figures([lindex $labels end],$group) 3]}]
    append line [format "%12s" [apply $milliwatts $difference]]
    puts $report $line
}
puts $report ""
puts $report [format "%-14s" "kind (mW)"][join [lmap label $labels {format "%12s" $label}] ""]
foreach kind {internal switching leakage} index {0 1 2} {
    set line [format "%-14s" $kind]
    foreach label $labels {
        append line [format "%12s" [apply $milliwatts [lindex $figures($label,Total) $index]]]
    }
    puts $report $line
}
set with [lindex $figures($first,Total) 3]
set without [lindex $figures([lindex $labels end],Total) 3]
puts $report ""
puts $report [format "%s against %s: %.3f mW, %.1f%% of the total with %s" $first [lindex $labels end] \
    [expr {($with - $without) * 1e3}] [expr {$with > 0 ? 100.0 * ($with - $without) / $with : 0.0}] $first]
close $report

puts "power run complete"
if {$failed} {
    exit 1
}
