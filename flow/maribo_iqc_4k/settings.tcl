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

# Targets that the floorplan and layout checks hold the placed top to
# The top's own cells and macros fill only about 46.5% of the band and
# channels, because the band is kept at 257 um for routing while the die is
# sized at 56% over the whole block. Both checks print this reason with the
# figure.
set utilization_note "low by design: the band keeps the base product's 257 um routable height (design review V1) and the lanes carry the difference at about 57%"
