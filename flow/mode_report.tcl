# Setup at the slow corner of the finished database in the mode that
# IQC_MODE names, on the corners' parasitics as the flow reads them, for the
# correlation with sign-off. It changes nothing in the database.

set ::clock_tree_built 1
source flow/open.tcl
read_routed_parasitics
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 > $::env(REPORT_OUT)
puts "mode report written: $::env(IQC_MODE)"
