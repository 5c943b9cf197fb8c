# Top power grid

source flow/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps in pairs between the lane boundaries, which stop short of
# the lanes, and TopMetal2 straps across the whole die, which drop onto the
# lanes' TopMetal1 supply pins.
set block [ord::get_db_block]
set lane_pitch [ord::dbu_to_microns [expr {[lindex [[$block findInst [lindex $lanes 1]] getLocation] 0] -
    [lindex [[$block findInst [lindex $lanes 0]] getLocation] 0]}]]
set strap_tm1_pitch [expr {round($lane_pitch / $strap_tm1_per_lane / 0.01) * 0.01}]
set strap_tm1_offset [expr {($strap_tm1_pitch - $strap_tm1_spacing) / 2 - $strap_tm1_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_tm1_offset -spacing $strap_tm1_spacing -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
    -offset [expr {$strap_tm2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lanes
define_pdn_grid -name lane -macro -cells $lane_master_name -grid_over_boundary
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# Band macros
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Lane boundaries
# The grid builder cuts every core strap at the lanes, so nothing yet joins
# the straps over the band to those over the lanes. The narrow channel
# between two lanes, with the 3 um along each lane's edge that its abstract
# leaves open, takes one TopMetal1 strap up the whole die, alternately VDD
# and VSS. Each drops onto the TopMetal2 straps of its net through the grid
# builder's own via for that crossing.
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width [ord::microns_to_dbu [expr {$strap_tm1_width / 2}]]
set die [$block getDieArea]
set crossing_via {}
foreach via [$block getVias] {
    if {[string match "via6_7_[ord::microns_to_dbu $strap_tm1_width]_[ord::microns_to_dbu $strap_tm2_width]_*" [$via getName]]} {
        set crossing_via $via
    }
}
if {$crossing_via eq ""} {
    error "grid: no TopMetal1 to TopMetal2 via for a $strap_tm1_width um strap"
}
for {set k 1} {$k < [llength $lanes]} {incr k} {
    set net [$block findNet [expr {$k % 2 ? "VDD" : "VSS"}]]
    set wire [lindex [$net getSWires] 0]
    set west [[$block findInst [lindex $lanes [expr {$k - 1}]]] getBBox]
    set east [[$block findInst [lindex $lanes $k]] getBBox]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    odb::dbSBox_create $wire $tech_layer [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax] STRIPE
    set vias 0
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        odb::dbSBox_create $wire $crossing_via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr vias
    }
    puts "lane boundary $k: [$net getName] strap with $vias vias"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Row ends
# The rows that reach the west or east edge are cut back by a site, because
# a cell draws its n-well 0.24 um past its own edge and no layer may reach
# past the die. This is done after the grid, since the grid builder ends the
# rails with the rows, and the rail ends on both edges are supply pins that
# the block keeps.
set site [ord::microns_to_dbu $site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set west [expr {[$box xMin] <= [$die xMin]}]
    set east [expr {[$box xMax] >= [$die xMax]}]
    if {!$west && !$east} continue
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set sites [expr {[$row getSiteCount] - $west - $east}]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [expr {$x + $west * $site}] $y $orientation $direction $sites $spacing
}

write_db $build/3_grid.odb
write_def $build/3_grid.def
