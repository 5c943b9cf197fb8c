# 4K top floorplan: outline from the lane outline, lanes, band macros, halos, pins

source flow/open.tcl

# Outline
# Four lanes across with the base product's channels, the band and a lane up
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster $lane_master_name]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_count [llength $lanes]
set band [expr {ceil($band_height / $row_height) * $row_height}]

# Each size is rounded up to its grid with a tolerance, so that one already
# on the grid is not moved a step by its floating-point error.
set lane_pitch [expr {ceil(($lane_width + $channel) / $site_width - 1e-6) * $site_width}]
set width [expr {ceil((($lane_count - 1) * $lane_pitch + $lane_width) / $site_width - 1e-6) * $site_width}]
set height [expr {ceil(($band + $lane_height) / $row_height - 1e-6) * $row_height}]
# The rows start one row above the south edge, so that no rail and no via
# stack of the grid lies under the register and test pins there.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width $height]
source flow/tracks.tcl
puts [format "die %.2f x %.2f um, %.0f um2, %.3f:1" $width $height [expr {$width * $height}] [expr {$width / $height}]]

# Lanes
# All four in the same orientation, so that one set of lane budgets holds
# in every position.
set x 0.0
foreach name $lanes {
    if {[$block findInst $name] eq "NULL"} {
        error "floorplan: no lane $name"
    }
    place_macro -macro_name $name -location [list $x $band] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $lane_pitch}]
}

# Band macros
set master [[ord::get_db] findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set count [expr {[llength $stack] / 3}]
set row_width [expr {$count * $macro_width + ($count - 1) * $macro_gap}]
set x [expr {round(($width - $row_width) / 2 / $site_width) * $site_width}]
set y [expr {ceil($halo / $row_height) * $row_height}]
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
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $macro_gap}]
}

# Halos
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $halo

# Pins
# The reference list gives each pin's centre on the base product's die. A
# pin on the east edge, or on the east half of the south edge, moves by the
# difference in width, and a pin held to the middle of its edge by half of
# it, kept on the site grid.
set source [open $pin_reference]
set reference_width ""
set placed 0
while {[gets $source line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
        die {
            set reference_width [lindex $fields 3]
            set shift [expr {$width - $reference_width}]
            set half_shift [expr {round($shift / 2 / $site_width) * $site_width}]
        }
        pin {
            lassign $fields - name direction use
        }
        port {
            lassign $fields - x y
        }
        rect {
            if {$use ne "SIGNAL"} continue
            lassign $fields - layer left bottom right top
            set side ""
            foreach {pattern edge} $pin_sides {
                if {[string match $pattern $name]} {
                    set side $edge
                    break
                }
            }
            if {[llength $side] == 3} {
                set x_new [expr {$x + $half_shift}]
            } elseif {$x > $reference_width / 2} {
                set x_new [expr {$x + $shift}]
            } else {
                set x_new $x
            }
            place_pin -pin_name $name -layer $layer \
                -location [list [expr {$x_new + ($left + $right) / 2.0}] [expr {$y + ($bottom + $top) / 2.0}]] \
                -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
            incr placed
        }
    }
}
close $source
if {$reference_width eq ""} {
    error "floorplan: $pin_reference gives no die"
}
set ports [llength [all_inputs]]
incr ports [llength [all_outputs]]
if {$placed != $ports} {
    error "floorplan: $placed pins placed from $pin_reference, the design has $ports"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
