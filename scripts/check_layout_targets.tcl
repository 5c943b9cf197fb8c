# Hold buffers, utilization, lane channels and die shape of a routed level

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set level $::env(LEVEL)
source flow/$level/settings.tcl
set channel_limit $::env(CHANNEL_LIMIT_UM)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0
proc verdict {rule ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]  $::level $rule: $text"
    if {!$ok} {
        set ::failed 1
    }
}
proc area {box} {
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}
}

# Cell, macro and lane areas
# Fill and decap cells count nowhere. Hold repair names the buffers it adds
# hold*, and also turns input buffers into delay cells, which serve nothing
# but hold, so both count as hold cells. Spares count as cells alone.
set cell_area 0.0
set macro_area 0.0
set lane_area 0.0
set hold_area 0.0
set hold_count 0
set delay_count 0
set lanes {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$name eq $lane_master_name} {
        set lane_area [expr {$lane_area + $size}]
        lappend lanes $inst
        lappend blocks $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        lappend blocks $inst
    } elseif {![$master isFiller] && ![string match *fill* $name] && ![string match *decap* $name]} {
        set cell_area [expr {$cell_area + $size}]
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $size}]
            incr hold_count
        } elseif {[string match *dly* $name]} {
            set hold_area [expr {$hold_area + $size}]
            incr delay_count
        }
    }
}

# Hold buffers against the cell area
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
verdict hold_buffers [expr {$cell_area > 0 && $hold_share < $hold_buffer_limit}] \
    [format "%d hold buffers and %d other delay cells, %.0f um2, %.2f%% of %.0f um2 of cells, under %.0f%%" \
        $hold_count $delay_count $hold_area $hold_share $cell_area $hold_buffer_limit]

# Utilization over the core, the lane outlines left out of both
# The DEF keeps no core area, so the core is the box around the rows, the
# macros and the lanes.
set x0 {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
foreach inst $blocks {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu - $lane_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $utilization_target}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2 without %d lanes), at most %g%%%s" \
        $utilization $cell_area $macro_area $core_area [llength $lanes] $utilization_target \
        [expr {[info exists utilization_note] ? ", $utilization_note" : ""}]]

# Channels between neighbouring lanes, west to east
if {[llength $lanes] > 1} {
    set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
    set widths {}
    set widest 0.0
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set west [[lindex $ordered [expr {$i - 1}]] getBBox]
        set east [[lindex $ordered $i] getBBox]
        set width [expr {double([$east xMin] - [$west xMax]) / $dbu}]
        lappend widths [format "%s to %s %.2f um" [[lindex $ordered [expr {$i - 1}]] getName] [[lindex $ordered $i] getName] $width]
        set widest [expr {max($widest, $width)}]
        if {$width < 0} {
            set widest 1e9
        }
    }
    verdict channels [expr {$widest <= $channel_limit}] "[join $widths {, }], at most $channel_limit um"
} elseif {$level ne $lane_master_name} {
    verdict channels 0 "no lanes found to measure"
}

# Spare groups
# Every group must be whole, its flops clocked and out of the scan chains,
# and every standard cell within the spacing limit of a group's centre,
# measured along the wires' two directions.
source flow/spare_procs.tcl
set roles {}
foreach cells $spare_rows {
    foreach {role master} $cells {
        dict set roles $role $master
    }
}
if {[info exists spare_grid]} {
    set planned 0
    foreach {band columns rows} $spare_grid {
        incr planned [expr {$columns * $rows}]
    }
} else {
    set planned $spare_groups
}
set groups {}
set spare_area 0.0
set spares_used 0
set problems {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} continue
    set master [$inst getMaster]
    dict lappend groups $group $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $roles $role] || [dict get $roles $role] ne [$master getName]} {
        lappend problems "[$inst getName] is not a spare of the plan"
    }
    # A spare in use drives a net, as every tie cell does. A spare flop must
    # be clocked, and one not in use must have its scan input tied, out of
    # the chains.
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
    if {$output ne "" && ![regexp {^(high|low)} $role]} {
        incr spares_used
    }
    if {[string match flop* $role]} {
        set clock [[$inst findITerm CLK] getNet]
        set scan [[$inst findITerm SCD] getNet]
        if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK" && ![string match *clk* [$clock getName]]} {
            lappend problems "[$inst getName] is not clocked"
        }
        if {$output eq "" && ($scan eq "NULL" || ![string match spare_*_tie_* [$scan getName]])} {
            lappend problems "[$inst getName] has its scan input on [expr {$scan eq "NULL" ? "nothing" : [$scan getName]}]"
        }
    }
}
set centres {}
dict for {group members} $groups {
    if {[llength $members] != [dict size $roles]} {
        lappend problems "group $group has [llength $members] of [dict size $roles] cells"
    }
    set gx0 {}
    foreach inst $members {
        set box [$inst getBBox]
        if {$gx0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] gx0 gy0 gx1 gy1
        }
        set gx0 [expr {min($gx0, [$box xMin])}]
        set gy0 [expr {min($gy0, [$box yMin])}]
        set gx1 [expr {max($gx1, [$box xMax])}]
        set gy1 [expr {max($gy1, [$box yMax])}]
    }
    lappend centres [list [expr {($gx0 + $gx1) / 2.0 / $dbu}] [expr {($gy0 + $gy1) / 2.0 / $dbu}]]
}
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *fill* [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
verdict spares [expr {[dict size $groups] == $planned && ![llength $problems] && $farthest <= $spare_spacing_limit}] \
    [format "%d groups of %d planned, %.0f um2, %d spares in use, every cell within %.1f um of a group (farthest %s), at most %.0f um%s" \
        [dict size $groups] $planned $spare_area $spares_used $farthest $farthest_name $spare_spacing_limit \
        [expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]]

# Die shape, width over height, where the level has a target for it
if {[info exists aspect_target]} {
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict shape [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
        [format "%.2f x %.2f um, %.3f:1, within %.2f of %.2f:1" [expr {double([$die dx]) / $dbu}] \
            [expr {double([$die dy]) / $dbu}] $aspect $aspect_tolerance $aspect_target]
}

if {$failed} {
    puts "layout targets $level: FAIL"
    exit 1
}
puts "layout targets $level: pass"
