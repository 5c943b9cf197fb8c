# 4K top level settings: the base product's, with these changes by stage

source flow/maribo_iqc/settings.tcl

# Floorplan
# The band keeps the base product's routable height of 257 um, since a band
# of 225 um did not route above the middle 64x64 macro (run 009) and the
# 4K's beat wires are about 20% longer. The lanes take the rest of the die,
# which is what 56% gives over the whole block.
set lane_master_name iqc_lane_4k

# Pins
# The 4K keeps the base product's pins, each on the same edge, layer and
# size and in the same order as release 1.5 placed them. A pin keeps its
# distance from the nearer corner of its edge, and the pins that
# pin_sides holds to the middle of an edge keep their distance from it.
set pin_reference flow/maribo_iqc/pins_release_1.5.txt
unset pin_list

# Spares
# The band is 3,570 um long. With 20 groups the south-east pin buffers stood
# 232 um from the nearest, and 22 groups bring every cell within 191 um.
set spare_groups 22

# Clock tree
# The 4K top's tree is about 2.2 to 2.5 ns deep at the slow corner once
# routed, and a lane's registers stand about 1.31 ns behind its clk pin. In
# the first full pass (run 035) the tree reached the lanes' pins 0.60 to
# 0.71 ns after the clock, so that the lanes' register means stood 0.49 to
# 0.61 ns before the top's, against the bound of 0.3 ns. Buffers in front
# of the lane pins, sg13g2_buf_4 each about 0.12 ns, therefore go in until
# the placement estimate at the tree stage puts the lanes' registers at
# least 0.15 ns after the top's mean. In run 036 the routed lanes then stood
# 0.13 to 0.19 ns earlier against the top than that estimate said, so they
# come out within about 0.15 ns of it on either side. The inside latency is
# the lane's own, measured at the slow corner on its routed layout.
set lane_clock_insertion 1.31
set lane_clock_lead -0.15
set lane_clock_buffer sg13g2_buf_4
set lane_clock_stages 4

# Targets that the floorplan and layout checks hold the placed top to
# The top's own cells and macros fill only about 46.5% of the band and
# channels, because the band is kept at 257 um for routing while the die is
# sized at 56% over the whole block. Both checks print this reason with the
# figure.
set utilization_note "low by design: the band keeps the base product's 257 um routable height (design review V1) and the lanes carry the difference at about 57%"
