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
# lanes. Its groups stand in one row at the band's middle height, spaced
# evenly from end to end.
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master_name} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set x0 [$core xMin]
set x1 [$core xMax]
set y [ord::dbu_to_microns [expr {([$core yMin] + $band_top) / 2}]]

# Groups
set centres {}
for {set group 0} {$group < $spare_groups} {incr group} {
    set x [ord::dbu_to_microns [expr {round($x0 + ($group + 0.5) * ($x1 - $x0) / $spare_groups)}]]
    lappend centres [spare_group $group $x $y $clock_net]
    puts [format "spare group %02d at %.1f %.1f, %.1f x %.1f um" $group {*}[lindex $centres end]]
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
