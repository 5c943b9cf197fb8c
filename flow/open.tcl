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
