# One layout stage, with the checks that end it and the messages that pass

check_run -allow $::env(PNR_ALLOW) $::env(STAGE_CHECKS)
source [file join [file dirname [info script]] pnr_hooks.tcl]
# Gates whose inputs carry one signal are timed input by input, as sign-off
# times them. Timed as switching together (the router's default), the lane's
# adder paths in capture mode read up to 0.79 ns slower than sign-off's, and
# the capture repair rested on figures that sign-off does not give.
set_joint_inputs 0
source $::env(STAGE_SCRIPT)
