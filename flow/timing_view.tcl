# Lane timing view at one corner, on the routed lane's extracted wires

# The constraints leave out the driving cell, which would otherwise be counted
# into every arc of the view.
set ::iqc_abstract 1
set ::clock_tree_built 1
source flow/open.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
