# The lane's constraints with 5 ns on the bin_ inputs
source constraints/$::env(BUDGET_LANE).sdc
set_input_delay {*}$outside -max 5.0 [get_ports bin_*]
