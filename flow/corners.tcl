# Sign-off extracts with the kit's rules and scales the capacitance by
# corner, 12% up at slow and 12% down at fast.
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88 typical 1.0}

# A copy of a SPEF file with its capacitance unit scaled for a corner
proc scale_spef {nominal scaled corner} {
    set file [open $nominal]
    set text [read $file]
    close $file
    set unit [string first "*C_UNIT 1 PF" $text]
    if {$unit < 0} {
        error "no capacitance unit of 1 PF in $nominal"
    }
    set file [open $scaled w]
    puts -nonewline $file [string replace $text $unit [expr {$unit + 11}] "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
    close $file
}

# Extraction as sign-off makes it, with OpenROAD's own extractor, written
# for one corner. The router's extraction gives the clock nets of the tree's
# non-default rule less than half the resistance that this one gives (84
# against 229 ohm on one net of the top).
proc extract_for_corner {spef corner} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef.nominal
    scale_spef $spef.nominal $spef $corner
    file delete $spef.nominal
}
