# Lane abstract for the top: its outline, pins and blockages as LEF

source flow/open.tcl

# Every layer is closed over the lane but for a band along its edges, where
# the pins and the wires next to them keep their own shapes, so that the
# top's router can reach the pins from the band below.
write_abstract_lef -edge_detail $abstract_edge $build/$level.lef
