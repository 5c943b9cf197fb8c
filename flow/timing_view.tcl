# Lane timing view at one corner

# The constraints leave out the driving cell, which would otherwise be counted
# into every arc of the view.
set ::iqc_abstract 1
source flow/open.tcl

estimate_parasitics -placement
write_timing_model -library_name ${level}_$::env(CORNER) $build/${level}_$::env(CORNER).lib
