# Read after the block's resolved constraints: more setup and hold
# uncertainty than the flat slacks can take
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.5 [all_clocks]
