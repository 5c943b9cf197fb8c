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

# Each cut layer's resistance as the technology LEF gives it (Via1 to Via4
# 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm). The platform's RC settings write a
# tenth of these into the database for the placement's estimates, and an
# extraction then reads them: the top's clock and scan nets, which climb
# through many cuts, came out faster than at sign-off, up to 38 ps on one
# stage of the top's clock tree at the fast corner.
proc lef_cut_resistance {} {
    set found {}
    set file [open $::env(TECH_LEF)]
    set layer ""
    set cut 0
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\S+)\s*([^\s;]*)} $line -> key value]} continue
        switch -- $key {
            LAYER { set layer $value; set cut 0 }
            TYPE { set cut [expr {$layer ne "" && $value eq "CUT"}] }
            RESISTANCE {
                if {$cut && ![dict exists $found $layer]} { dict set found $layer $value }
            }
            END { if {$value eq $layer} { set layer ""; set cut 0 } }
            VIA - Via - VIARULE { set layer ""; set cut 0 }
        }
    }
    close $file
    if {![dict size $found]} {
        error "no cut layer with a resistance in $::env(TECH_LEF)"
    }
    return $found
}

# The kit's extraction with the LEF's cut resistances, which are then put
# back as they were
proc extract_with_lef_cuts {} {
    set tech [ord::get_db_tech]
    set kept {}
    dict for {name ohms} [lef_cut_resistance] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name of the LEF is not in the database"
        }
        dict set kept $name [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    dict for {name ohms} $kept {
        [$tech findLayer $name] setResistance $ohms
    }
}

# Extraction as sign-off makes it, with OpenROAD's own extractor, written
# for one corner. The router's extraction gives the clock nets of the tree's
# non-default rule less than half the resistance that this one gives (84
# against 229 ohm on one net of the top).
proc extract_for_corner {spef corner} {
    define_process_corner -ext_model_index 0 X
    extract_with_lef_cuts
    write_spef $spef.nominal
    scale_spef $spef.nominal $spef $corner
    file delete $spef.nominal
}
