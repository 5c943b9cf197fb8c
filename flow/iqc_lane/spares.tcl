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

# Groups
set group 0
set centres {}
foreach {band columns rows} $spare_grid {
    lassign [dict get $bands $band] x0 y0 x1 y1
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [ord::dbu_to_microns [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]]
            set y [ord::dbu_to_microns [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $rows)}]]
            lappend centres [spare_group $group $x $y $clock_net]
            puts [format "spare group %02d in the %s band at %.1f %.1f, %.1f x %.1f um" $group $band {*}[lindex $centres end]]
            incr group
        }
    }
}
global_connect
check_placement -verbose


write_db $build/6_spares.odb
write_def $build/6_spares.def
write_verilog $build/6_spares.v
