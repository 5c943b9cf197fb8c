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
# The TopMetal1 straps are spaced so that a pair stands in each channel
# between two lanes and runs up the whole die. Those join the TopMetal2 straps over
# the band to those over the lanes, which drop onto the lanes' TopMetal1
# supply pins. The other TopMetal1 straps stop at the lanes.
set block [ord::get_db_block]
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster $lane_master_name] getWidth]]
set lane_pitch [ord::dbu_to_microns [expr {[lindex [[$block findInst [lindex $lanes 1]] getLocation] 0] -
    [lindex [[$block findInst [lindex $lanes 0]] getLocation] 0]}]]
set gap [expr {$lane_pitch - $lane_width}]
set strap_tm1_pitch [expr {$lane_pitch / $strap_tm1_per_lane}]
set strap_tm1_offset [expr {$strap_tm1_pitch - $gap / 2 - $strap_tm1_width - $strap_tm1_spacing / 2}]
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

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_grid.odb
write_def $build/3_grid.def
