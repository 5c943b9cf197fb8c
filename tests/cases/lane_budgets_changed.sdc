# The lane's constraints with 5 ns on the bin_ inputs
source constraints/iqc_lane.sdc
set_input_delay {*}$outside -max 5.0 [get_ports bin_*]
