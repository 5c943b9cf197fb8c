# The block's constraints with more setup and hold uncertainty than the flat
# slacks can take
source constraints/maribo_iqc.sdc
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.5 [all_clocks]
