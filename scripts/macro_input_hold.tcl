# Hold at the top's 64x64 macro inputs, and the delay cells in front of them,
# from sign-off's database and extraction of one corner in func mode

foreach lib $::env(HOLD_LIBERTY) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) func
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach pattern {A_DIN A_ADDR A_BIST_DIN} {
    set worst ""
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
            if {![string match "${pattern}\\\[*" [get_property $pin lib_pin_name]]} continue
            set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    puts [format "hold %s: %d pins, worst slack %.3f ns" $pattern $count $worst]
}

# Delay cells whose fanout cone reaches a 64x64 macro pin through other delay
# cells alone
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set current $inst
    set reaches ""
    for {set step 0} {$step < 20} {incr step} {
        set net [[$current findITerm X] getNet]
        set next ""
        if {$net eq "NULL"} break
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
                set reaches [[$iterm getMTerm] getName]
            } elseif {[string match sg13g2_dlygate* [$master getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$reaches ne "" || $next eq ""} break
        set current $next
    }
    if {[string match A_DIN* $reaches]} {
        set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        incr cells
    }
}
puts [format "delay cells in front of A_DIN: %d cells, %.0f um2" $cells $area]
