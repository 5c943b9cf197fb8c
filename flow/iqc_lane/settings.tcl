# Lane partition settings, by stage of the flow

# Floorplan
# Outline at 56% of the cells and macros at RTL freeze. The width is the
# macro and the corridor beside it, which the router sizes, and sets the
# top's shape: four lanes of 742.08 um make a top of 1.62:1. The height is
# what the die area goal leaves: 417 rows of 3.78 um and a row of margin at
# each end give 742.08 x 1,583.82 um. The rows start on the row grid, so
# the margins are whole rows and sites.
set lane_width 741.0
set lane_height 1575.5
set site_width 0.48
set row_height 3.78
set margin_x 0.48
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
set logic_band 710.0
set halo 10.0
set north_pattern u_north.*

# The macros stand against the west edge. The corridor east of them carries
# the nets between the two logic bands. Beside the A and B pair it holds no
# rows, so that its Metal2 and Metal4 tracks are free for those nets, and
# beside the north macro it is kept thin of cells. At 56 um it has 116
# tracks on each layer, which the 175 nets that crossed release 2.0's placed
# lane filled to 75%; release 2.1's gated lane has 199 (86%), a listed miss.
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
# latch at its scan output pin. The stripes of the serpentine are a few rows
# tall, so that a segment's neighbours are a row or two apart.
set scan_segments 12
set scan_stripe 30.24
set lockup_latch sg13g2_dllrq_1
set tie_high sg13g2_tiehi

# Spares
# A group within about 200 um of every cell, along the wires' two
# directions: four columns of 186 um and three rows of 237 um over the
# 742 x 712 um logic band, and three groups along the north band, each
# moved to the middle of the cells nearest to it.
set spare_grid {logic 4 3 north 3 1}
set spare_spot_rounds 30

# Tie cells that share one placement's ties, within this reach of each
# other and up to the kit's fanout limit
set tie_radius 40.0
set tie_fanout 8

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
# Left to choose, the tree drives the gated beat pipeline's leaves with
# sg13g2_buf_2 at four or five sinks each, about twice the leaves that
# sg13g2_buf_4 needs at eight.
set cts_leaf_buffer sg13g2_buf_4
set cts_max_skew 0.15
# The SRAMs are clocked with the registers. A stage of the lane's tree
# above their leaves is 0.6 ns, twice the bound on insertion delay, and the
# hold buffers on their inputs fit the utilization target.
set sram_clock_advance 0
set sram_leaf_sizes {}
# The layout stages aim at 0.1 ns of setup slack, so that sign-off lands
# above zero.
set setup_margin 0.1
# Repairs weigh 1% of the period against this percent of cell area: the
# router's usual price, and a higher one for the capture mode's few paths
set area_per_period 1.2
set capture_area_per_period 20
# Hold margins at the tree and once routed, as at the top: the hold ECO
# after the routed repairs checks every endpoint by sign-off's extractor and
# timer and mends those under its target.
set hold_margin 0.05
set routed_hold_margin 0.0
# The routed repair trades setup slack beyond the flow's margin for cell
# area, which makes room for the spare groups.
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
# The corridor beside the A and B macros holds no rows, so its Metal2 is
# adjusted like Metal4 (run 038: with Metal2 at 0.5 there the router counted
# 165 tracks for the 200 nets that cross, and pushed one over the macros).
set corridor_adjustments {
    Metal2 0.15
}
set congestion_iterations 50
set route_with_overflow 0
set antenna_cell sg13g2_antennanp
set antenna_guard inputs
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Hold ECO: the target that sign-off's timer must read at every endpoint,
# and the delay cell that mends a shortfall, with its least delay at the
# fast corner
set hold_target 0.03
set hold_cell sg13g2_dlygate4sd1_1
set hold_cell_delay 0.08
# Slew ECO: nets that sign-off's extraction reads over this slew at the
# slow corner, 10% under the 2.0 ns limit, get a buffer halfway
set slew_target 1.8
set slew_cell sg13g2_buf_4
set route_time_limit 3600

# Abstract
set abstract_edge 3.0

# Targets that the floorplan check holds the placed lane to
set utilization_target 56.0
set hold_buffer_limit 10.0
# Every cell within about 200 um of a spare group, along the wires' two
# directions
set spare_spacing_limit 215.0
# The corridor's bound stays under the 81% of its tracks that the router
# has closed without a violation.
set corridor_limit 80
set chain_limit 149
set top_signal_layer Metal5
set pin_sides {* south}
set lane_master_name iqc_lane
