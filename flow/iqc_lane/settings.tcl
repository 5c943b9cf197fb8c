# Lane partition settings, by stage of the flow

# Floorplan
# Outline first estimate. The rows are 3.78 um and the sites 0.48 um, and
# the core is rounded up to whole rows and sites inside a small margin.
set lane_width 768.0
set lane_height 1742.0
set site_width 0.48
set row_height 3.78
set margin_x 0.96
set margin_y 3.78

# Macro stack from south to north. The A table feeds the datapath, so it faces
# the south logic band. B faces the north band that holds its capture flops,
# and the spur table above it faces the same band from the north.
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set stack {
    a_table  u_table_a.*           R0
    b_table  u_north.u_table_b.*     MX
    spur     u_north.u_table_spur.*  R0
}
set logic_band 830.0
set halo 10.0
set north_pattern u_north.*

# The macros stand against the west edge. The corridor east of them carries
# the nets between the two logic bands, and is kept thin of cells so that its
# Metal2 and Metal4 tracks stay free for them.
set macro_side west
set corridor_density 40

# Pin groups on the south edge, west to east, each with its share of the
# edge. Clock and reset sit in the middle.
set pin_groups {
    scan  {scan_in* scan_out* scan_en test_mode}           0.08
    bin   {bin_*}                                           0.40
    clock {clk rst_n}                                       0.04
    table {tbl_* bist_* cfg_*}                              0.20
    out   {res_* tap_*}                                     0.28
}
set pin_layer Metal2

# Grid
set rail_width 0.44
set strap_m5_width 1.8
set strap_m5_pitch 75.6
set strap_tm1_width 2.2
set strap_tm1_pitch 75.6

# Placement
set place_density 0.66
set routing_layers Metal2-Metal5

# Targets that the floorplan check holds the placed lane to
set utilization_target 56.0
set corridor_limit 60
set chain_limit 149
set top_signal_layer Metal5
set pin_sides {* south}
set lane_master_name iqc_lane
