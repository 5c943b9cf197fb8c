# Global placement, then repair of slew, load and fanout on the placed wires

source flow/open.tcl

# Read-data capture flops
# Each SRAM output bit drives one capture flop through one gate, and the
# read data leaves the macro late in the period, so the flop must sit at its
# pin. The flops are set in pin order in the rows just outside the halo on
# the pin edge, as many rows deep as their widths need, and stay there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set core_x0 [[$block getCoreArea] xMin]
set captured 0
foreach macro [$block getInsts] {
    if {![string match *_bm_bist [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set flop ""
        set sinks [[$iterm getNet] getITerms]
        foreach step {1 2} {
            set next {}
            foreach sink $sinks {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[[$sink getMTerm] getName] eq "D" && $flop eq ""} {
                        set flop $inst
                    }
                } else {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next {*}[[$out getNet] getITerms]
                        }
                    }
                }
            }
            set sinks $next
        }
        if {$flop ne ""} {
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $x $flop]
        }
    }
    if {![llength $pins]} continue

    set south [expr {[lindex [[lindex [$macro getITerms] 0] getAvgXY] 2] - [$box yMin] < [$box dy] / 2}]
    set total 0
    foreach pin $pins {
        set total [expr {$total + [[[lindex $pin 1] getMaster] getWidth]}]
    }
    set depth [expr {int(ceil(1.1 * $total / [$box dx]))}]
    set cursor [lrepeat $depth 0]
    set index 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x flop
        set width [[$flop getMaster] getWidth]
        set r [expr {$index % $depth}]
        set left [expr {$core_x0 + (($x - $width / 2 - $core_x0) / $site) * $site}]
        set left [expr {max($left, [lindex $cursor $r], $core_x0)}]
        if {$south} {
            set k [expr {([$box yMin] - round($halo * $dbu) - $core_y0) / $row - 1 - $r}]
        } else {
            set k [expr {([$box yMax] + round($halo * $dbu) - $core_y0 + $row - 1) / $row + $r}]
        }
        set y [expr {$core_y0 + $k * $row}]
        $flop setOrient [expr {$k % 2 ? "MX" : "R0"}]
        $flop setLocation $left $y
        $flop setPlacementStatus FIRM
        lset cursor $r [expr {$left + $width}]
        incr index
        incr captured
    }
}
puts "capture flops at the macro pins: $captured"

set_routing_layers -signal $routing_layers
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
global_connect

# Reports
report_design_area
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

write_db $build/4_global.odb
write_def $build/4_global.def
write_verilog $build/4_global.v
