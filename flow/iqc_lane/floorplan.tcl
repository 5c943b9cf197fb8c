# Lane floorplan: outline, macro stack, halos, corridor and pins

source flow/open.tcl

# Outline
# The rows stand a margin inside the outline, so that no rail or strap end
# touches the lane's edge and its abstract shows the TopMetal1 straps alone
# as supply pins.
set sites [expr {int(ceil($lane_width / $site_width))}]
set rows [expr {int(ceil($lane_height / $row_height))}]
set width [expr {$sites * $site_width + 2 * $margin_x}]
set height [expr {$rows * $row_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source flow/tracks.tcl

# Macro stack
# The first two macros stand back to back on top of the logic band, one halo
# apart. The last one closes the stack at the north edge, and the rows between
# form the north band.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
if {$macro_side eq "west"} {
    set macro_x $margin_x
} else {
    set macro_x [expr {$margin_x + floor(($width - 2 * $margin_x - $macro_width) / $site_width) * $site_width}]
}

set placed {}
set y [expr {$margin_y + ceil(($logic_band + $halo) / $row_height) * $row_height}]
foreach {role pattern orientation} $stack {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: $role matches [llength $found] instances of $sram_master by $pattern"
    }
    set inst [lindex $found 0]
    if {$role eq [lindex $stack end-2]} {
        set y [expr {$margin_y + floor(($height - 2 * $margin_y - $macro_height) / $row_height) * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set placed $role [list $y [expr {$y + $macro_height}] [$inst getBBox]]
    set y [expr {$margin_y + ceil(($y - $margin_y + $macro_height + $halo) / $row_height) * $row_height}]
}
if {[llength [get_cells -filter "ref_name == $sram_master"]] != [dict size $placed]} {
    error "floorplan: the design has macros of $sram_master outside the stack"
}

# Halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Corridor
# Along the back-to-back pair the corridor holds no rows, so that no cell,
# rail or strap via stands in its upright tracks. Along the north macro it
# is only kept thin of cells.
lassign [dict get $placed a_table] pair_y0 - stack_box
lassign [dict get $placed b_table] - pair_y1
lassign [dict get $placed spur] north_y0 north_y1
if {$macro_side eq "west"} {
    set corridor_x0 [ord::dbu_to_microns [$stack_box xMax]]
    set corridor_x1 $width
} else {
    set corridor_x0 0.0
    set corridor_x1 [ord::dbu_to_microns [$stack_box xMin]]
}
set x0 [ord::microns_to_dbu $corridor_x0]
set x1 [ord::microns_to_dbu $corridor_x1]
set y0 [ord::microns_to_dbu [expr {$pair_y0 - $halo}]]
set y1 [ord::microns_to_dbu [expr {$pair_y1 + $halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbRow_destroy $row
    }
}
create_blockage -region [list $corridor_x0 [expr {$north_y0 - $halo}] $corridor_x1 $north_y1] \
    -max_density $corridor_density

# Pins
# Every pin is on the south edge, in groups by interface.
set start 0.0
foreach {group patterns share} $pin_groups {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set end [expr {min($width, $start + $share * $width)}]
    set_io_pin_constraint -pin_names $names -region bottom:$start-$end
    set start $end
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -corner_avoidance 2.0

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
