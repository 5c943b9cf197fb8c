# Libraries, the level's settings and the design as the last stage left it

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}

# Setup at the slow corner and hold at the fast one, in one session. A
# timing view takes one corner alone, so that no other corner's delays leak
# into it.
if {[info exists ::env(CORNER)]} {
    foreach lib $::env(CORNER_LIBERTY) {
        read_liberty $lib
    }
} else {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBERTY) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBERTY) {
        read_liberty -corner fast $lib
    }
}

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl

if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_verilog $::env(STAGE_IN)
    link_design $level
} else {
    read_db $::env(STAGE_IN)
}

read_sdc constraints/$level.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed parasitics
# The flow extracts once with sign-off's rules and reads a copy of the result
# scaled for each corner, so that its repairs and reports time the wires as
# sign-off will.
source flow/corners.tcl

proc read_routed_parasitics {} {
    set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
    extract_with_lef_cuts
    set nominal $::build/routed_nominal_[join $corners _].spef
    write_spef $nominal
    foreach corner $corners {
        set scaled $::build/routed_$corner.spef
        scale_spef $nominal $scaled $corner
        if {[info exists ::env(CORNER)]} {
            read_spef $scaled
        } else {
            read_spef -corner $corner $scaled
        }
    }
    file delete $nominal
}
