# Lane power grid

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
# Metal1 rails and TopMetal1 straps, which are the lane's supply pins, joined
# by stacked vias at every crossing. The straps are centred on the core, so
# the outer ones stand a quarter to a half pitch from the lane's edges at any
# lane width, and the top's straps on the boundaries between abutted lanes
# pass them. Metal5 straps stay over the macros: on
# the rows they would be joined to the rails by vias that stack into walls
# of Metal2 to Metal4, which no upright wire can pass.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set half_pitch [expr {$strap_tm1_pitch / 2}]
set strap_offset [expr {($core_width - floor($core_width / $half_pitch - 1) * $half_pitch) / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# The Metal5 straps run on over each macro and drop onto its upright Metal4
# supply pins.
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
