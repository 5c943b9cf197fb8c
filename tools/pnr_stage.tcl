# One layout stage, with the checks that end it and the messages that pass

check_run -allow $::env(PNR_ALLOW) $::env(STAGE_CHECKS)
source [file join [file dirname [info script]] pnr_hooks.tcl]
source $::env(STAGE_SCRIPT)
