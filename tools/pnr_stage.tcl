# One layout stage under laypnr: the checks that end the run, the messages
# that may pass, then the stage

check_run -allow $::env(PNR_ALLOW) $::env(STAGE_CHECKS)
source $::env(STAGE_SCRIPT)
