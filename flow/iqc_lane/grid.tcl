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
# Metal1 rails, Metal5 straps along the rows, and TopMetal1 straps, which are
# the lane's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

# Metal5 runs along the rails. Each Metal5 strap lies centred on a rail of
# its own net, VSS on an even row boundary and VDD on an odd one, so that it
# never covers the other net's stacked vias from the rails up to TopMetal1.
set vss_row 10
set vdd_row 19
set strap_m5_offset [expr {$vss_row * $row_height - $strap_m5_width / 2}]
set strap_m5_spacing [expr {($vdd_row - $vss_row) * $row_height - $strap_m5_width}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -spacing $strap_m5_spacing -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid
# The Metal5 straps run on over each macro and drop onto its upright Metal4
# supply pins.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
    -offset $strap_m5_offset -spacing $strap_m5_spacing -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_grid.odb
write_def $build/3_grid.def
