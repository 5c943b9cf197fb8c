# Spare cell groups, for logic changes in the metal and via layers alone

# Cells of one group: role, master
set spare_rows {
    {flop0 sg13g2_sdfrbpq_1 high0 sg13g2_tiehi low0 sg13g2_tielo}
    {flop1 sg13g2_sdfrbpq_1 high1 sg13g2_tiehi low1 sg13g2_tielo}
    {inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf0 sg13g2_buf_4 buf1 sg13g2_buf_4 nand0 sg13g2_nand2_1
     nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 low2 sg13g2_tielo}
    {aoi22 sg13g2_a22oi_1 oai21 sg13g2_o21ai_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1
     delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp}
}

# Tie nets and the input pins that each one holds
# The kit's fanout limit of 8 holds for tie cells too, so the group's 34
# inputs take five tie cells. The flops' data, scan input and scan enable are
# held low and their resets high, so that they never leave reset state
# unknown and never capture.
set spare_ties {
    low0  {flop0/D flop0/SCD flop0/SCE inv0/A inv1/A buf0/A buf1/A nand0/A}
    low1  {flop1/D flop1/SCD flop1/SCE nand0/B nand1/A nand1/B nor0/A nor0/B}
    low2  {nor1/A nor1/B aoi22/A1 aoi22/A2 aoi22/B1 aoi22/B2 oai21/A1 oai21/A2}
    high0 {flop0/RESET_B flop1/RESET_B oai21/B1 mux/A0 mux/A1 mux/S xor/A xor/B}
    high1 {delay/A diode/A}
}

# Free sites of every row, as a sorted list of occupied spans per row,
# read once and kept current as spares go in
proc spare_occupancy {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set height [[lindex [$block getRows] 0] getBBox]
    set height [expr {[$height yMax] - [$height yMin]}]
    set origin [lindex [lsort -integer [dict keys $rows]] 0]
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set first [expr {$origin + (([$box yMin] - $origin) / $height) * $height}]
        for {set y $first} {$y < [$box yMax]} {incr y $height} {
            dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
    }
    set ::spare_rows_free {}
    dict for {y segments} $rows {
        set used {}
        if {[dict exists $spans $y]} {
            set used [lsort -integer -index 0 [dict get $spans $y]]
        }
        foreach segment $segments {
            lassign $segment x0 x1 orient
            dict lappend ::spare_rows_free $y [list $x0 $x1 $orient $used]
        }
    }
    set ::spare_row_pitch $height
}

# The free spot nearest to a point (in database units) for a cell of the
# given width, as x, y and orientation
proc spare_spot {x y width site x_origin} {
    set best ""
    set order {}
    foreach row_y [dict keys $::spare_rows_free] {
        lappend order [list [expr {abs($row_y - $y)}] $row_y]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach segment [dict get $::spare_rows_free $row_y] {
            lassign $segment x0 x1 orient used
            set left $x0
            foreach span [concat $used [list [list $x1 $x1]]] {
                lassign $span span_x0 span_x1
                set right [expr {min($span_x0, $x1)}]
                if {$right - $left >= $width} {
                    set want [expr {min(max($x - $width / 2, $left), $right - $width)}]
                    set want [expr {$x_origin + (($want - $x_origin + $site - 1) / $site) * $site}]
                    if {$want + $width <= $right} {
                        set cost [expr {$dy + abs($want + $width / 2 - $x)}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $want $row_y $orient]
                        }
                    }
                }
                set left [expr {max($left, $span_x1)}]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best cost spot_x spot_y orient
    set segments {}
    foreach segment [dict get $::spare_rows_free $spot_y] {
        lassign $segment x0 x1 row_orient used
        if {$spot_x >= $x0 && $spot_x < $x1} {
            lappend used [list $spot_x [expr {$spot_x + $width}]]
            set used [lsort -integer -index 0 $used]
        }
        lappend segments [list $x0 $x1 $row_orient $used]
    }
    dict set ::spare_rows_free $spot_y $segments
    return [list $spot_x $spot_y $orient]
}

# One group around the point (in microns), each cell on the free sites
# nearest to it, so that no placed cell moves. Its cells stand firm from
# here on, and its gates are kept from sizing, buffering and removal. The
# flops are left free of that, since the tree builder stops at a kept
# register; they have no path to repair.
proc spare_group {group x y clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [expr {round($::site_width * $dbu)}]
    set core [$block getCoreArea]
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    if {![info exists ::spare_rows_free]} {
        spare_occupancy $block
    }

    # Cells, largest first, each as near the point as the free sites allow
    set cells {}
    foreach row $::spare_rows {
        foreach {role master} $row {
            lappend cells [list $role $master [[$db findMaster $master] getWidth]]
        }
    }
    set kept {}
    set x0 {}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        lassign $cell role master width
        set spot [spare_spot $cx [expr {$cy - $::spare_row_pitch / 2}] $width $site [$core xMin]]
        if {$spot eq ""} {
            error "spares: no free sites for group $group near $x $y"
        }
        lassign $spot spot_x spot_y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] [format spare_%02d_%s $group $role]]
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus FIRM
        if {![string match flop* $role]} {
            lappend kept $inst
        }
        if {$x0 eq ""} {
            lassign [list $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $::spare_row_pitch}]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $spot_x)}]
        set y0 [expr {min($y0, $spot_y)}]
        set x1 [expr {max($x1, $spot_x + $width)}]
        set y1 [expr {max($y1, $spot_y + $::spare_row_pitch)}]
    }

    # Ties, clocks and resets
    foreach {tie pins} $::spare_ties {
        set net [odb::dbNet_create $block [format spare_%02d_tie_%s $group $tie]]
        set cell [$block findInst [format spare_%02d_%s $group $tie]]
        [$cell findITerm [expr {[string match high* $tie] ? "L_HI" : "L_LO"}]] connect $net
        foreach pin $pins {
            lassign [split $pin /] role name
            [[$block findInst [format spare_%02d_%s $group $role]] findITerm $name] connect $net
        }
        lappend kept $net
    }
    foreach role {flop0 flop1} {
        [[$block findInst [format spare_%02d_%s $group $role]] findITerm CLK] connect $clock_net
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    return [list [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] \
        [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

# Shared tie cells
# Placement gives every tied pin a tie cell of its own. Ties of one kind
# whose pins lie within the radius are merged, up to the fanout limit on one
# cell, which gives back the room that the spares take. The merged nets are
# kept from later repairs, which would split them again.
proc share_ties {radius limit} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($radius * $dbu)}]
    set ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
        set output [lindex [$inst getITerms] 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        lassign [[lindex $loads 0] getAvgXY] ok x y
        lappend ties [list $master $x $y $inst $net [lindex $loads 0]]
    }

    set removed 0
    set kept 0
    set done {}
    set ties [lsort -integer -index 1 $ties]
    set count [llength $ties]
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $done $i]} continue
        lassign [lindex $ties $i] master x y inst net
        set members {}
        for {set j [expr {$i + 1}]} {$j < $count && [llength $members] < $limit - 1} {incr j} {
            lassign [lindex $ties $j] other_master ox oy
            if {$ox - $x > $reach} break
            if {[dict exists $done $j] || $other_master ne $master || abs($oy - $y) > $reach} continue
            lappend members $j
        }
        if {![llength $members]} continue
        foreach j $members {
            dict set done $j 1
            lassign [lindex $ties $j] - - - other other_net load
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $other
            odb::dbNet_destroy $other_net
            incr removed
        }
        $net setDoNotTouch 1
        incr kept
    }
    return [list $removed $kept]
}

# Group points that reach their cells best, in microns. Each round gives
# every cell to its nearest point, measured along the wires' two directions,
# and moves each point to the middle of its cells. In coordinates turned by
# 45 degrees (u = x + y, v = x - y) that distance is the larger of the two
# differences, and the point that minimizes the farthest cell is the middle
# of the cells' box. Points stay within the box x0 y0 x1 y1. Returns the
# points and the rounds taken.
proc spare_centres {points spots rounds x0 y0 x1 y1} {
    for {set round 0} {$round < $rounds} {incr round} {
        set boxes [lrepeat [llength $spots] {}]
        foreach {x y} $points {
            set nearest 0
            set best ""
            set index 0
            foreach spot $spots {
                set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set box [lindex $boxes $nearest]
            if {$box eq ""} {
                set box [list $u $v $u $v]
            }
            lassign $box u0 v0 u1 v1
            lset boxes $nearest [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
        }
        set moved 0.0
        set index 0
        foreach box $boxes {
            if {$box ne ""} {
                lassign $box u0 v0 u1 v1
                set u [expr {($u0 + $u1) / 2}]
                set v [expr {($v0 + $v1) / 2}]
                set x [expr {min(max(($u + $v) / 2, $x0), $x1)}]
                set y [expr {min(max(($u - $v) / 2, $y0), $y1)}]
                lassign [lindex $spots $index] old_x old_y
                set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
                lset spots $index [list $x $y]
            }
            incr index
        }
        if {$moved < $::site_width} {
            return [list $spots [expr {$round + 1}]]
        }
    }
    return [list $spots $rounds]
}
