# Floorplan and scan check of a placed level against the flow's settings

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set level $::env(LEVEL)
source flow/$level/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failed 0

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc verdict {rule ok text} {
    if {$ok} {
        puts "pass  $rule: $text"
    } else {
        puts "FAIL  $rule: $text"
        set ::failed 1
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Macros and hardened blocks
set macros {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $lane_master_name} {
        lappend blocks $inst
    } else {
        lappend macros $inst
    }
}

# Macros legal: inside the die, on the manufacturing grid, apart from each other
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set problems {}
set placed_blocks [concat $macros $blocks]
foreach inst $placed_blocks {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > $die_x1 || [$box yMax] > $die_y1} {
        lappend problems "[$inst getName] leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
}
for {set i 0} {$i < [llength $placed_blocks]} {incr i} {
    set a [[lindex $placed_blocks $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $placed_blocks]} {incr j} {
        set b [[lindex $placed_blocks $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $placed_blocks $i] getName] overlaps [[lindex $placed_blocks $j] getName]"
        }
    }
}
verdict macros [expr {![llength $problems]}] "[llength $macros] macros, [llength $blocks] blocks[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# Macro orientation and halos
set problems {}
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set want ""
    foreach {role pattern orientation} $stack {
        if {[string match $pattern [$inst getName]]} {
            set want $orientation
        }
    }
    if {$want eq ""} {
        lappend problems "[$inst getName] has no place in the settings"
    } elseif {[$inst getOrient] ne $want} {
        lappend problems "[$inst getName] is [$inst getOrient], not $want"
    }
}
for {set m 0} {$m < [llength $macros]} {incr m} {
    set i [lindex $macros $m]
    set a [$i getBBox]
    foreach j [lrange $macros [expr {$m + 1}] end] {
        set b [$j getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < $halo_dbu} {
            lappend problems "[$i getName] and [$j getName] stand [um [expr {max($gap_x, $gap_y)}]] um apart"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set c [$inst getBBox]
    foreach m $macros {
        set a [$m getBBox]
        if {[$c xMin] < [$a xMax] + $halo_dbu && [$a xMin] - $halo_dbu < [$c xMax] &&
            [$c yMin] < [$a yMax] + $halo_dbu && [$a yMin] - $halo_dbu < [$c yMax]} {
            incr intruders
            if {$intruders <= 3} {
                lappend problems "[$inst getName] stands within the halo of [$m getName]"
            }
        }
    }
}
verdict orientation_and_halos [expr {![llength $problems]}] \
    "halo $halo um, $intruders cells inside halos[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# Utilization: standard cells without fill or decap, plus macros, over the
# core; hardened blocks are left out of both
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $lane_master_name} {
        set block_area [expr {$block_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# A DEF keeps no core area, so the core is taken as the box around the rows,
# the macros and the blocks.
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
foreach inst $placed_blocks {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu - $block_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_target}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %g%%%s" \
        $utilization $cell_area $macro_area $core_area $utilization_target \
        [expr {[info exists utilization_note] ? ", $utilization_note" : ""}]]

# Hold buffers: the cells that hold repair added, by their names, against
# the cell area
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr hold_count
    }
}
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
verdict hold_buffers [expr {$hold_share < $hold_buffer_limit}] \
    [format "%d cells, %.0f um2, %.1f%% of the cell area, under %.0f%%" $hold_count $hold_area $hold_share $hold_buffer_limit]

# Pin sides
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set where [list]
            if {[$box yMin] == [$die yMin]} { lappend where south }
            if {[$box yMax] == $die_y1} { lappend where north }
            if {[$box xMin] == [$die xMin]} { lappend where west }
            if {[$box xMax] == $die_x1} { lappend where east }
            if {$side eq ""} {
                lappend problems "$name has no side in the settings"
            } elseif {[lindex $side 0] ni $where} {
                lappend problems "$name is on [expr {[llength $where] ? $where : {no edge}}], not [lindex $side 0]"
            } elseif {[llength $side] == 3} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $die_x1}]
                if {$centre < [lindex $side 1] || $centre > [lindex $side 2]} {
                    lappend problems "$name is at [format %.2f $centre] of the edge, not within [lrange $side 1 2]"
                }
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                lappend problems "$name is on [[$box getTechLayer] getName], above $top_signal_layer"
            }
            incr counted
        }
    }
}
verdict pin_sides [expr {![llength $problems]}] \
    "$counted pins[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]" : ""}]"

# Routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest [[$tech findLayer [lindex [split $routing_layers -] 1]] getRoutingLevel]
verdict routing_layers [expr {$highest <= $top_level}] \
    "signals on $routing_layers, highest allowed $top_signal_layer"

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict supplies [expr {$loose == 0}] "$loose supply pins on no net"

# Lane corridor: nets between the south logic band and the north band may
# pass the macro stack only beside it, on Metal2 and Metal4. The halo holds
# no cells but takes wires, so the corridor runs from the macros' edge.
set pair {}
if {[info exists corridor_limit]} {
    foreach {role pattern orientation} [lrange $stack 0 5] {
        foreach m $macros {
            if {[string match $pattern [$m getName]]} {
                lappend pair [$m getBBox]
            }
        }
    }
}
if {[info exists corridor_limit] && [llength $pair] != 2} {
    verdict corridor 0 "the A and B macros are not both placed"
} elseif {[info exists corridor_limit]} {
    set south_edge [[lindex $pair 0] yMin]
    set north_edge [[lindex $pair end] yMax]
    set stack_x1 [[lindex $pair 0] xMax]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
        set south 0
        set north 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$y < $south_edge} { set south 1 }
            if {$y > $north_edge} { set north 1 }
        }
        if {$south && $north} {
            incr crossing
        }
    }
    set width [expr {$die_x1 - $stack_x1}]
    set tracks 0
    foreach layer {Metal2 Metal4} {
        set tracks [expr {$tracks + $width / round(0.48 * $dbu)}]
    }
    set share [expr {100.0 * $crossing / $tracks}]
    verdict corridor [expr {$share <= $corridor_limit}] \
        [format "%d nets cross beside the stack on %d tracks of Metal2 and Metal4 (%.0f%%, at most %d%%)" \
            $crossing $tracks $share $corridor_limit]
}

# Scan chains: followed from each scan_in through the flops' scan inputs,
# the lockup latches and, at the top, the lane segments, whose lengths the
# lane's own stitching wrote
set segment_length {}
if {[info exists ::env(LANE_CHAINS)] && [file exists $::env(LANE_CHAINS)]} {
    set chains_file [open $::env(LANE_CHAINS)]
    foreach line [split [read $chains_file] \n] {
        if {[regexp {^(\d+) (\d+) } $line -> k length]} {
            dict set segment_length $k $length
        }
    }
    close $chains_file
}

# The clock port behind a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$driver getInst] findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        set net $next
    }
    return ""
}

# The next element of a chain on a net, looked for through the buffers and
# inverters that repairs put on the scan nets: a scan input, the data input
# of a lockup latch or of a chain's end flop, a lane's scan input, or a scan
# output port. Returns {kind inst iterm}.
proc chain_next {net k} {
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set further {}
        foreach net $front {
            foreach out [$net getBTerms] {
                if {[$out getName] eq "scan_out\[$k\]"} {
                    return [list port $out ""]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] getName] eq $::lane_master_name && $pin eq "scan_in\[$k\]"} {
                    return [list lane $inst $iterm]
                }
                if {$pin eq "SCD" || ($pin eq "D" && [string match scan_* [$inst getName]])} {
                    return [list element $inst $iterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set inputs 0
                set output "NULL"
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal]} { incr inputs }
                    if {[$other isOutputSignal]} { set output [$other getNet] }
                }
                if {$inputs == 1 && $output ne "NULL" && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
                    lappend further $output
                }
            }
        }
        set front $further
    }
    return {}
}

set chains 0
set longest 0
set problems {}
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    regexp {\[(\d+)\]} [$bterm getName] -> k
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set last_input ""
    set ended ""
    set seen {}
    while {$net ne "NULL"} {
        lassign [chain_next $net $k] kind inst iterm
        if {$kind eq "" || $kind eq "port"} {
            set ended [expr {$kind eq "port"}]
            break
        }
        if {[dict exists $seen [$inst getName]]} break
        dict set seen [$inst getName] 1
        if {$kind eq "lane"} {
            incr length [dict get $segment_length $k]
            set net [[$inst findITerm "scan_out\[$k\]"] getNet]
        } else {
            if {[$inst findITerm CLK] ne "NULL"} {
                incr length
                dict set clocks [clock_root [$inst findITerm CLK]] 1
            } else {
                dict set clocks [clock_root [$inst findITerm GATE_N]] 1
            }
            set net [[$inst findITerm Q] getNet]
        }
        set last $inst
        set last_input $iterm
    }
    if {!$length} continue
    incr chains
    set longest [expr {max($longest, $length)}]
    lappend lengths "$k:$length"
    if {$ended ne "1"} {
        lappend problems "[$bterm getName] stops at [expr {$last eq "" ? "its pin" : [$last getName]}]"
    }
    if {$length > $chain_limit} {
        lappend problems "[$bterm getName] runs through $length flops"
    }
    if {[dict size $clocks] > 1} {
        lappend problems "[$bterm getName] mixes [join [dict keys $clocks] { and }]"
    }
    # The last element must take its data from the chain, so that no chain
    # ends on a register that samples other logic, such as a synchronizer.
    if {$last ne "" && [[$last getMaster] getName] ne $lane_master_name && [[$last_input getMTerm] getName] ne "D"} {
        lappend problems "[$bterm getName] ends on [$last getName], which takes functional data"
    }
}
if {$chains} {
    verdict scan_chains [expr {![llength $problems]}] \
        "$chains chains, the longest $longest flops, at most $chain_limit ([join [lsort -dictionary $lengths] { }])[expr {[llength $problems] ? ": [join [lrange $problems 0 5] {; }]" : ""}]"
} else {
    puts "note  scan_chains: not stitched yet, no scan input reaches a flop"
}

if {$failed} {
    puts "floorplan check: FAIL"
    exit 1
}
puts "floorplan check: pass"
