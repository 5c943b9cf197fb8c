# Antenna guards at the partition's edge, then global routing

set ::clock_tree_built 1
source flow/open.tcl

# Antenna guards
# The lane's abstract carries no antenna data, so the top's router can't see
# the gates that a wire across the lane's edge reaches, nor the lane's the
# top's. A diode goes beside each of the lane's inputs, and at the top beside
# each gate that a lane drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set guarded {}
if {$antenna_guard eq "inputs"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        lappend guarded [list [$bterm getNet] [$box xMin] [[$block getCoreArea] yMin]]
    }
} else {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master_name} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                set gate [$sink getInst]
                if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
                lassign [$gate getLocation] x y
                lappend guarded [list [$iterm getNet] $x $y]
            }
        }
    }
}
set count 0
foreach entry $guarded {
    lassign $entry net x y
    set diode [odb::dbInst_create $block $diode_master antenna_guard_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
}
puts "antenna guards: $count"
global_connect
detailed_placement
check_placement -verbose

# Global routing
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Lane corridor
# Beside the A and B macros the corridor holds no rows, so its upright
# tracks carry no cell pins and need only the corridor's own adjustment. A
# region adjustment only takes capacity away, so the layer gets the
# corridor's figure and everything outside the corridor takes the rest.
if {[info exists corridor_adjustments]} {
    set pair {}
    foreach {role pattern orientation} [lrange $stack 0 5] {
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
                lappend pair [$inst getBBox]
            }
        }
    }
    if {[llength $pair] != 2 || $macro_side ne "west"} {
        error "global route: the corridor needs the A and B macros, placed against the west edge"
    }
    set die [$block getDieArea]
    set die_x1 [ord::dbu_to_microns [$die xMax]]
    set die_y1 [ord::dbu_to_microns [$die yMax]]
    set corridor_x0 [ord::dbu_to_microns [[lindex $pair 0] xMax]]
    set corridor_y0 [expr {[ord::dbu_to_microns [[lindex $pair 0] yMin]] - $halo}]
    set corridor_y1 [expr {[ord::dbu_to_microns [[lindex $pair 1] yMax]] + $halo}]
    set outside [list \
        [list 0.0 0.0 $die_x1 $corridor_y0] \
        [list 0.0 $corridor_y1 $die_x1 $die_y1] \
        [list 0.0 $corridor_y0 $corridor_x0 $corridor_y1]]
    foreach {layer corridor} $corridor_adjustments {
        set rest [dict get $routing_adjustments $layer]
        set_global_routing_layer_adjustment $layer $corridor
        set cut [expr {1.0 - (1.0 - $rest) / (1.0 - $corridor)}]
        foreach region $outside {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $cut
        }
        puts [format "corridor: %s adjustment %.2f from x %.2f, y %.2f to %.2f um, %.2f elsewhere" \
            $layer $corridor $corridor_x0 $corridor_y0 $corridor_y1 $rest]
    }
}
set overflow [expr {$route_with_overflow ? "-allow_congestion" : ""}]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/8_congestion.rpt {*}$overflow
estimate_parasitics -global_routing

# Reports
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/8_setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew fanout} > $build/8_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/8_hold_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/8_groute.odb
write_def $build/8_groute.def
