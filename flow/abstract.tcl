# Lane abstract for the top: its outline, pins and blockages as LEF

source flow/open.tcl

write_abstract_lef -bloat_occupied_layers $build/$level.lef
