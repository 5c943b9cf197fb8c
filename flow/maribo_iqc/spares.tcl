# Top spare groups: one row along the band below the lanes

source flow/open.tcl
source flow/spare_procs.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]

# Shared ties
lassign [share_ties $tie_radius $tie_fanout] removed kept
puts "spares: $removed tie cells merged into $kept"

# Band
# The top's own cells lie in the band between the core's south edge and the
# lanes.
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master_name} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set x0 [ord::dbu_to_microns [$core xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y0 [ord::dbu_to_microns [$core yMin]]
set y1 [ord::dbu_to_microns $band_top]

# Spots
# The groups start in one row at the band's middle height, spaced evenly.
# At that row a cell in the band's bottom or top row halfway between two
# groups stands 93 + 128 um away, over the spacing bound, so each spot then
# moves to the middle of the cells nearest to it.
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
set spots {}
for {set group 0} {$group < $spare_groups} {incr group} {
    lappend spots [list [expr {$x0 + ($group + 0.5) * ($x1 - $x0) / $spare_groups}] [expr {($y0 + $y1) / 2}]]
}
lassign [spare_centres $points $spots $spare_spot_rounds $x0 $y0 $x1 $y1] spots rounds
puts [format "spares: spots settled after %d rounds" $rounds]

# Groups
set centres {}
set group 0
foreach spot $spots {
    lappend centres [spare_group $group {*}$spot $clock_net]
    puts [format "spare group %02d at %.1f %.1f, %.1f x %.1f um" $group {*}[lindex $centres end]]
    incr group
}
global_connect
check_placement -verbose


# Named units and their nearest groups
foreach {unit pattern} {distributor u_distributor.* "register port" u_reg_port.* "output merge" out_*} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set ux [ord::dbu_to_microns [expr {round($sum_x / $count)}]]
    set uy [ord::dbu_to_microns [expr {round($sum_y / $count)}]]
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($ux - [lindex $centre 0]) + abs($uy - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    puts [format "spares: the %s's cells centre on %.1f %.1f, %.1f um from a group" $unit $ux $uy $nearest]
}

write_db $build/6_spares.odb
write_def $build/6_spares.def
write_verilog $build/6_spares.v
