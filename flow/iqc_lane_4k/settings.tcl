# 4K lane partition settings, by stage of the flow

# Floorplan
# Four lanes side by side give the top its width, so the lane is about
# 890 um wide for a top near 1.6:1 over the 257 um band. The top's die
# goal of 7,962,000 um2 at its height of 2,230.20 um leaves 3,570 um for
# four lanes and three channels of 3.36 um, so a lane is at most 890.0 um
# wide on the site grid: 889.44 um. A lane of 890.40 um gave a top of
# 3,571.68 um and 7,965,607 um2, over the goal. The height is what the
# lane's die goal of 1,760,000 um2 leaves at that width: 520 rows of
# 3.78 um and a row of margin at each end give 889.44 x 1,973.16 um
# (1,755,007 um2). From south to north the core's 1,965.6 um hold the logic
# band (600 um), three 1024x32 macros of 385.37 um (1,156.1 um), four halos
# of 10 um and the north band, which takes the rest on the row grid
# (165 um, as in the base lane). The logic band is then 888 x 600 um, a
# little more than the base lane's 742 x 712 um for about the same logic.
# Width and height are rounded up to whole sites and rows.
set lane_width 888.4
set lane_height 1965.5
set site_width 0.48
set row_height 3.78
set margin_x 0.48
set margin_y 3.78

# Macro stack from south to north, as in the base lane. The A table feeds
# the datapath, so it faces the south logic band. B faces the north band
# that holds its capture flops, and the spur table above it faces the same
# band from the north.
set sram_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set stack {
    a_table  u_table_a.*           R0
    b_table  u_north.u_table_b.*     MX
    spur     u_north.u_table_spur.*  R0
}
set logic_band 600.0
set halo 10.0
set north_pattern u_north.*

# The macros stand against the west edge, and the corridor east of them is
# what the lane's width leaves beside the 685.49 um macros: 203 um, with
# 423 tracks on each of Metal2 and Metal4. The placed lane has about 200
# nets between the two bands, under a quarter of those tracks, so the
# corridor stays free of rows beside the A and B pair, as in the base lane,
# and only kept thin of cells beside the north macro.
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

# Scan
# Twelve segments, one for each chain of the top, each closed by a lockup
# latch at its scan output pin. At 149 flops a segment, four lanes and the
# top's flop at the end keep every chain of the top under 600 flops.
set scan_segments 12
set scan_stripe 30.24
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# Spares
# A group within about 200 um of every cell, along the wires' two
# directions: five columns of 178 um and three rows of 200 um over the
# 890 x 600 um logic band, and four groups along the 165 um north band
# (at most 194 um). Four columns would reach 211 um on paper, but the spots
# move towards the cells, which crowd the band's east half, and the west
# edge's cells then stood 236 um from a group.
set spare_grid {logic 5 3 north 4 1}
set spare_spot_rounds 30

# Tie cells that share one placement's ties, within this reach of each
# other and up to the kit's fanout limit
set tie_radius 40.0
set tie_fanout 8

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
set cts_leaf_buffer sg13g2_buf_4
set cts_max_skew 0.15
# The 1024x32 read leaves 7.86 ns after the clock with OCV at slow, and the
# capture flop is a scan flop with about 0.32 ns of setup, so a macro
# clocked with the registers leaves about 0.1 ns for the wire and skew in
# front of its capture flops. Each macro's leaf therefore moves up the tree
# by up to two stages, made weaker a size at a time until it stands within
# 0.22 ns before the registers' mean, and keeps one stage where two stay
# beyond that. A stage is 0.13 to 0.16 ns here, and two with the weakest
# leaf stand 0.21 to 0.27 ns early. The allowance keeps 0.08 ns under the
# 0.3 ns bound on insertion delay, because the routed lane put a macro up to
# 0.06 ns further from the mean than the tree stage's estimate (0.281
# against 0.225 ns, with 0.25 allowed).
# Their inputs have over 5 ns of setup to spare.
set sram_clock_advance 0.22
set sram_clock_stages 2
set sram_leaf_sizes {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set setup_margin 0.1
set area_per_period 1.2
set capture_area_per_period 20
set hold_margin 0.05
set routed_hold_margin 0.0
set recover_area 1
set routed_setup_margin $setup_margin

# Routing
# Metal2 is kept thinner than its tracks, since the cells' pins crowd it.
set routing_adjustments {
    Metal2 0.5
    Metal3 0.4
    Metal4 0.15
    Metal5 0.15
}
set congestion_iterations 50
set route_with_overflow 0
set antenna_cell sg13g2_antennanp
set antenna_guard inputs
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set hold_target 0.03
set hold_cell sg13g2_dlygate4sd1_1
set hold_cell_delay 0.08
set slew_target 1.8
set slew_cell sg13g2_buf_4
set route_time_limit 3600

# Abstract
set abstract_edge 3.0

# Targets that the floorplan check holds the placed lane to
# The die goal binds the lane's outline, so its utilization follows from
# the cells: 57.5% of the core holds about 213,000 um2 of them beside the
# macros.
set utilization_target 57.5
set hold_buffer_limit 10.0
set spare_spacing_limit 215.0
set corridor_limit 80
set chain_limit 149
set top_signal_layer Metal5
set pin_sides {* south}
set lane_master_name iqc_lane_4k
