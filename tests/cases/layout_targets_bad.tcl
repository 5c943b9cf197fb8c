# A routed level broken five ways: 10,000 delay cells added as if by hold
# repair, which also lift the utilization past the target, at the top the
# second lane from the west moved 30 um east, widening its channel, and the
# die made 500 um taller, which brings it near 1.3:1, and a spare group
# removed

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set i 0} {$i < 10000} {incr i} {
    odb::dbInst_create $block $delay hold_case_$i
}

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]]} {
        lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
}
if {[llength $lanes] > 1} {
    set lane [lindex [lsort -integer -index 0 $lanes] 1 1]
    $lane setPlacementStatus PLACED
    lassign [$lane getLocation] x y
    $lane setLocation [expr {$x + 30 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
}

set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 500 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
$block setDieArea $taller

# One spare group taken out, and a spare flop's scan input taken from the
# design
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_03_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
set flop [$block findInst spare_05_flop0]
if {$flop ne "NULL"} {
    set scan [$flop findITerm SCD]
    $scan disconnect
    $scan connect [[lindex [[lindex [$block getNets] 0] getITerms] 0] getNet]
}
