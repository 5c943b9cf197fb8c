# Capture-mode repair on the placed design, once the clock trees stand

# The layout times its own mode, with test_mode held low, so it never sees
# rst_n reach every reset pin through the test bypass, which has the same
# one-period bound as the synchronizers. This stage times the capture mode
# alone and repairs its late paths while cells can still move. Its repairs
# may spend more area than the layout's own, for these few paths.
set ::env(IQC_MODE) capture
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $routing_layers

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format slack_only
price_period_in_area $capture_area_per_period
repair_timing -setup -setup_margin $setup_margin
price_period_in_area $area_per_period
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/7_capture_ends.txt
report_checks -path_delay max -scenes slow -format slack_only

write_db $build/7_capture.odb
write_def $build/7_capture.def
