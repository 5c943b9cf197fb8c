# Procedures that both levels' scan stitching share

# Scan flops in the order of a serpentine through stripes of the given width.
# With axis y the stripes run east to west and follow each other from south
# to north, with axis x they run north to south and follow from west to east.
proc scan_order {flops stripe axis} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {round($stripe * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$axis eq "y"} {
            set band [expr {$y / $width}]
            set along [expr {$band % 2 ? -$x : $x}]
        } else {
            set band [expr {$x / $width}]
            set along [expr {$band % 2 ? $y : -$y}]
        }
        lappend keyed [list $band $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Distance in database units from an instance to a port's pin or to a pin
# of another instance
proc scan_distance {inst pin} {
    lassign [$inst getLocation] x y
    if {[string match *dbITerm* $pin]} {
        lassign [$pin getAvgXY] located px py
    } else {
        set box [$pin getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {abs($x - $px) + abs($y - $py)}
}

# The net on a pin, made if the pin has none
proc scan_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Threads the flops' scan inputs from the given net, and returns the net of
# the last flop's output.
proc scan_link {flops net} {
    foreach flop $flops {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        set net [scan_net_of $flop Q]
    }
    return $net
}

# An output port's net, freed of the constant that the RTL left on it. The
# driver goes, and with it a tie cell that then drives nothing.
proc scan_free_output {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            set loads 0
            set tie ""
            foreach other [$input getITerms] {
                if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
                    set tie [$other getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                if {$tie ne ""} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $input
            }
        }
    }
    return $net
}

# A new cell at the given place, left for detailed placement to legalize
proc scan_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A tie-high cell beside the instance, on its pin
proc scan_tie_high {inst pin master} {
    lassign [$inst getLocation] x y
    set tie [scan_cell $master "[$inst getName]_tie" [expr {$x + [[$inst getMaster] getWidth]}] $y]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    [$tie findITerm L_HI] connect $net
    [$inst findITerm $pin] connect $net
    return $tie
}

# Scan flops of the block: every instance with a scan input, spares aside
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Whether a name matches one of a list of regular expressions
proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}
