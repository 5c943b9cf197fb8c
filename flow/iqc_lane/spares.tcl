# Lane spare groups: a grid over the logic band and a row in the north band

source flow/open.tcl
source flow/spare_procs.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set halo_dbu [ord::microns_to_dbu $halo]

# Shared ties
lassign [share_ties $tie_radius $tie_fanout] removed kept
puts "spares: $removed tie cells merged into $kept"

# Bands
# The logic band runs below the A table and the north band between the B
# table and the spur table, each across the whole core.
foreach {role pattern orientation} $stack {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            set macro($role) [$inst getBBox]
        }
    }
}
set bands [list \
    logic [list [$core xMin] [$core yMin] [$core xMax] [expr {[$macro(a_table) yMin] - $halo_dbu}]] \
    north [list [$core xMin] [expr {[$macro(b_table) yMax] + $halo_dbu}] [$core xMax] \
        [expr {[$macro(spur) yMin] - $halo_dbu}]]]

# Spots
# Each band starts from an even grid. Cells midway between four groups of
# that grid stand about 211 um from them, and a crowded group's centre moves
# a few microns more, so each spot then moves to the middle of the band's
# cells nearest to it.
set spots {}
foreach {band columns rows} $spare_grid {
    lassign [lmap value [dict get $bands $band] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend points $x $y
        }
    }
    set grid {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend grid [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    lassign [spare_centres $points $grid $spare_spot_rounds $x0 $y0 $x1 $y1] grid rounds
    puts [format "spares: the %s band's spots settled after %d rounds" $band $rounds]
    foreach spot $grid {
        lappend spots $band $spot
    }
}

# Groups
set group 0
set centres {}
foreach {band spot} $spots {
    lappend centres [spare_group $group {*}$spot $clock_net]
    puts [format "spare group %02d in the %s band at %.1f %.1f, %.1f x %.1f um" $group $band {*}[lindex $centres end]]
    incr group
}
global_connect
check_placement -verbose


write_db $build/6_spares.odb
write_def $build/6_spares.def
write_verilog $build/6_spares.v
