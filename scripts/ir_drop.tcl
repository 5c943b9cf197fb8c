# Static drop on each supply net of one level, at the activity of a simulation window

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set limit $::env(IR_LIMIT_PCT)
set supply $::env(IR_SUPPLY_V)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(IR_LIBERTY) {
    read_liberty $lib
}
read_def $::env(IR_DEF)
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
}
set SIGNOFF_MODE mbist
set clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $out/ir.txt w]
set failed 0
proc verdict {ok text} {
    set line "[expr {$ok ? "pass" : "FAIL"}]  $text"
    puts $::report $line
    puts $line
    if {!$ok} {
        set ::failed 1
    }
}

# Sheet resistance of every layer that carries the grid, from the technology
# LEF. A layer without one would carry no drop at all.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getResistance] <= 0} {
        verdict 0 "$level: [$layer getName] has no resistance in the technology LEF"
    }
}

# Activity
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
with_output_to_variable annotation {
    report_activity_annotation
}
puts $report $annotation
set annotated 0
set total 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        incr total $count
        if {$source eq "vcd"} {
            incr annotated $count
        }
    }
}
set share [expr {$total ? 100.0 * $annotated / $total : 0.0}]
verdict [expr {$share >= $::env(IR_ANNOTATED_PCT)}] \
    [format "%s: %d of %d pins take their activity from the simulation (%.1f%%, at least %s%%)" \
        $level $annotated $total $share $::env(IR_ANNOTATED_PCT)]

with_output_to_variable power {
    report_power -digits 5
}
puts $report $power
set total_power [lindex [regexp -line -inline {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power] 1]
set power_file [open $out/power.txt w]
puts $power_file $total_power
close $power_file

# Hardened blocks draw the power of their own level's run, which sees the
# same window. Their current enters the grid at their supply pins.
if {[info exists ::env(IR_BLOCK_MASTER)]} {
    set block_file [open $::env(IR_BLOCK_POWER_FILE)]
    set watts [string trim [read $block_file]]
    close $block_file
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(IR_BLOCK_MASTER)} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watts
            puts $report [format "%s draws %.3f mW" [$inst getName] [expr {$watts * 1e3}]]
        }
    }
}
puts $report [format "%s draws %.3f mW of its own" $level [expr {$total_power * 1e3}]]

# Drop per supply net, fed over the level's own supply pins on the grid's
# highest layer
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![$net isSpecial]} continue
    set name [$net getName]
    analyze_power_grid -net $name -source_type FULL -voltage_file $out/$name.voltage.csv
    set worst 0.0
    set nodes 0
    set csv [open $out/$name.voltage.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$type eq "POWER" ? $supply - $volts : $volts}]
        set worst [expr {max($worst, $drop)}]
        incr nodes
    }
    close $csv
    set percent [expr {100.0 * $worst / $supply}]
    verdict [expr {$nodes > 0 && $percent <= $limit}] \
        [format "%s %s: worst static drop %.2f mV (%.3f%% of %.2f V) over %d nodes, at most %s%%" \
            $level $name [expr {$worst * 1e3}] $percent $supply $nodes $limit]
}
close $report

puts "drop run complete: $level"
if {$failed} {
    exit 1
}
