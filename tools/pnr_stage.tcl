# One layout stage under laypnr: the checks that end the run, then the stage

# The timing checks of check_run name no corner, which the two corners of a
# stage would turn into a stop; the stages themselves name theirs.
check_run -allow STA-1556 $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
