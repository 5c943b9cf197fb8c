# Top level settings, by stage of the flow

# Floorplan
# The four lanes stand side by side above a band that holds the top logic.
# The band is rounded to whole rows so that the lanes sit on the row grid.
# Channel area counts against the die, so the channels are only as wide as
# the well rules ask: the lanes' n-wells, which reach 0.24 um past their
# rows and up to the SRAMs' west edges, must stand 3.2 um apart. The 68
# rows of band are what the die area goal leaves above four lanes.
set site_width 0.48
set row_height 3.78
set lane_master_name iqc_lane
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set channel 3.36
set band_height 257.0
set halo 10.0

# The three 64x64 macros stand in a row along the south edge of the band, in
# its middle, turned so that their pins face north into the band.
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set stack {
    reference  u_wide_tables.u_reference.*  MX
    capture0   u_wide_tables.u_capture0.*   MX
    capture1   u_wide_tables.u_capture1.*   MX
}
set macro_gap 40.0

# Pins
# Each grade of the block takes the same place in the chip, so the top's
# signal pins stand where release 1.5 placed them: the beat pins along the
# band on the west and east edges, the register, clock and test pins on the
# south edge. The list is written from release 1.5's routed top.
set pin_list flow/maribo_iqc/pins_release_1.5.txt

# Grid
set rail_width 0.44
# The Metal5 straps over the band macros are kept narrow, since the band's
# signals cross the macros on Metal5 alone.
set strap_m5_width 1.2
set strap_m5_pitch 20.0
set strap_tm1_width 2.2
set strap_tm1_per_lane 10
set strap_tm1_spacing 4.0
set strap_tm2_width 4.0
set strap_tm2_pitch 75.6

# Placement
set place_density 0.66
set routing_layers Metal2-TopMetal2

# Scan
# Chains 0 to 11 run through the lanes, 12 to 14 hold the top's clk flops
# and 15 its reg_clk flops.
set lane_chains 12
set core_chains {12 13 14}
set register_chain 15
set scan_stripe 40.0
set scan_end_flop sg13g2_dfrbpq_1
# Longest unbuffered net once placed. Sign-off's extraction gives the band's
# long wires about three times the router's resistance (4.4 kOhm on a
# 1,510 um scan net from a sg13g2_buf_4, 2.34 ns of slew against the
# router's 1.04 ns), so length is bounded before routing, where the slew
# repair cannot see it.
set max_wire_length 800
# The first stages of the synchronizers, by regular expression on the flop
# names: no chain may end on one.
set synchronizer_first_stages {{_sync\.first} {reset\w*\.stage\\?\[0\\?\]}}
set tie_high sg13g2_tiehi

# Spares
# A group within about 200 um of every cell, along the wires' two
# directions: 16 groups along the band, each moved to the middle of the
# cells nearest to it.
set spare_groups 16
set spare_spot_rounds 30

# Tie cells that share one placement's ties, within this reach of each
# other and up to the kit's fanout limit
set tie_radius 40.0
set tie_fanout 8

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
# Each SRAM is clocked at most this much before the registers' mean, as
# estimated on the placement. The routed wires add up to 0.14 ns, which
# stays under the 0.3 ns bound. The leaf buffer steps down through these
# sizes.
set sram_clock_advance 0.1
set sram_leaf_sizes {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
# A lane's registers stand about 1.15 ns behind its clk pin at the slow
# corner, on the lane of release 3.1. With the reset-free table port the
# tree once reached the lanes' pins 0.62 to 0.67 ns after the clock and the
# top's registers at 2.34 ns, so the lanes' means stood 0.29 to 0.34 ns
# before the top's, against the bound of 0.3 ns (run 038). Buffers go in
# front of the lane pins as in the 4K top, until the placement estimate puts
# the lanes' registers at least 0.15 ns after the top's mean.
set lane_clock_insertion 1.15
set lane_clock_lead -0.15
set lane_clock_buffer sg13g2_buf_4
set lane_clock_stages 4
# The layout stages aim at 0.1 ns of setup slack, so that sign-off lands
# above zero.
set setup_margin 0.1
# The test bypass of rst_n crosses the band through some 50 buffers to the
# output register, and the router's timer read that path 0.25 ns quicker
# than sign-off's. The capture-mode ECO repairs it to 0.4 ns inside the
# constraints' bound on it.
set reset_repair_tightening 0.4
# Repairs weigh 1% of the period against this percent of cell area: the
# router's usual price, and a higher one for the capture mode's few paths
set area_per_period 1.2
set capture_area_per_period 20
# Hold margins at the tree and once routed. The routed repairs keep none,
# since the hold ECO after them checks every endpoint by sign-off's
# extractor and timer and mends those under its target.
set hold_margin 0.05
set routed_hold_margin 0.0
# Setup slack beyond the margin is traded for cell area once routed, since
# the utilization target leaves little room for the repairs' buffers.
set recover_area 1
set routed_setup_margin $setup_margin

# Routing
# The top routes over the lanes on TopMetal2 alone, since the lanes' own
# grid and signals take the layers below. The band's horizontal layers are
# half full already, so the global router keeps every track.
set routing_adjustments {}
# At 225 um the band did not route above the middle 64x64 macro, where the
# Metal5 straps and the lanes' pins crowd the wires (run 009); at 290 um it
# routed clean. Global routing keeps no overflow, so that detailed routing
# starts only from a route that fits.
set congestion_iterations 150
set route_with_overflow 0
set antenna_cell sg13g2_antennanp
set antenna_guard lanes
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
set route_time_limit 1800

# Abstract of the top for the chip's integration
set abstract_edge 3.0

# Targets that the floorplan check holds the placed top to
set utilization_target 56.0
set hold_buffer_limit 10.0
# Every cell within about 200 um of a spare group, along the wires' two
# directions
set spare_spacing_limit 215.0
set aspect_target 1.6
set aspect_tolerance 0.05
set chain_limit 600
set top_signal_layer TopMetal2
set pin_sides {
    in_*        west
    out_*       east
    clk         {south 0.45 0.55}
    rst_n       {south 0.45 0.55}
    reg_*       south
    test_mode   south
    scan_*      south
}
