# Timing view of a level at one corner, on its routed wires

# The constraints leave out the driving cell, which would otherwise be counted
# into every arc of the view.
set ::iqc_abstract 1
set ::clock_tree_built 1
source flow/open.tcl

# The hand-off views read sign-off's own extraction of the corner, the
# lane's views for the top's layout the flow's, scaled alike.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    read_routed_parasitics
}
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
