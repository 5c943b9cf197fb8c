# Timing view of a level at one corner, on its routed wires

# The constraints leave out the driving cell, which would otherwise be counted
# into every arc of the view.
set ::iqc_abstract 1
set ::clock_tree_built 1
source flow/open.tcl

# The views read the corner's wires as sign-off extracts them: the top's
# hand-off views sign-off's own files, the lane's views an extraction made
# the same way.
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
