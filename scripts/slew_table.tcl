# Worst slew and load of the lanes and the top in every flat run, and the pins over a slew limit

lassign $argv limit
set runs [lrange $argv 1 end]
set failed 0

puts [format "%-5s %-8s %-16s %-5s %9s %8s %7s %10s %8s  %s" "" mode corner level "slew ns" limit over "load fF" limit "worst slew pin; worst load net"]
foreach run $runs {
    lassign [split [file tail $run] _] mode corner
    set problems {}

    # Slew listing
    set worst [dict create]
    set over [dict create lane 0 top 0]
    set pins 0
    set complete 0
    set lanes {}
    if {[catch {open $run/timing.slew.txt} file]} {
        lappend problems "no slew listing in $run"
    } else {
        while {[gets $file text] >= 0} {
            if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)$} $text -> name pin_limit value]} {
                incr pins
                set level top
                foreach lane $lanes {
                    if {[string match $lane/* $name]} {
                        set level lane
                    }
                }
                if {![dict exists $worst $level] || $value > [lindex [dict get $worst $level] 0]} {
                    dict set worst $level [list $value $pin_limit $name]
                }
                if {$value > $limit} {
                    dict incr over $level
                }
            } elseif {[regexp {^lanes  (.+)$} $text -> lanes]} {
                continue
            } elseif {[regexp {^listed  max_count (\d+)$} $text -> count]} {
                set complete [expr {$pins < $count}]
            } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|)$} $text]} {
                lappend problems "unread line in $run/timing.slew.txt: $text"
            }
        }
        close $file
        if {![llength $lanes]} {
            lappend problems "the slew listing of $run names no lane"
        }
        if {!$complete} {
            lappend problems "the slew listing of $run is cut or unfinished"
        }
    }

    # Load summary of the flat run
    set load [dict create]
    if {[catch {open $run/timing.load.txt} file]} {
        lappend problems "no load summary in $run"
    } else {
        while {[gets $file text] >= 0} {
            if {[regexp {^load  (lane|top)\s+(\S+) fF  limit\s+(\S+) fF  net (\S+)  driver (\S+)$} $text -> level value load_limit net driver]} {
                dict set load $level [list $value $load_limit $net]
            } elseif {[regexp {^listed  \d+ drivers, (\d+) lines unread$} $text -> unread]} {
                if {$unread} {
                    lappend problems "$unread lines of the load listing of $run unread"
                }
            } else {
                lappend problems "$run/timing.load.txt: $text"
            }
        }
        close $file
    }

    foreach level {lane top} {
        if {![dict exists $worst $level] || ![dict exists $load $level]} {
            lappend problems "no figure for the $level level in $run"
            continue
        }
        lassign [dict get $worst $level] slew slew_limit pin
        lassign [dict get $load $level] capacitance load_limit net
        set count [dict get $over $level]
        set verdict [expr {$count ? "FAIL" : "pass"}]
        if {$count} {
            set failed 1
        }
        puts [format "%-5s %-8s %-16s %-5s %9.4f %8.4f %7d %10.1f %8.1f  %s; %s" \
            $verdict $mode $corner $level $slew $slew_limit $count $capacitance $load_limit $pin $net]
    }
    foreach problem $problems {
        puts "FAIL  $problem"
        set failed 1
    }
}
if {![llength $runs]} {
    puts "FAIL  no flat run given"
    set failed 1
}

puts "The slew limit is $limit ns on every pin of either level, counted in column over."
if {$failed} {
    puts "slew and load: FAIL"
    exit 1
}
puts "slew and load: pass"
