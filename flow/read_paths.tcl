# SRAM read paths of a level's database: each macro's clock against the
# registers' mean, and the worst setup slack from each read port into its
# capture flops. It changes nothing in the database.

set wires $::env(READ_PATH_WIRES)
if {$wires ne "placement"} {
    set ::clock_tree_built 1
}
source flow/open.tcl
switch $wires {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    routed { read_routed_parasitics }
    default { error "read paths: wires are placement, global or routed, not $wires" }
}

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]

# Before the tree the clocks are ideal, and only the slack is reported.
set report [open $::env(REPORT_OUT) w]
if {$wires eq "placement"} {
    puts $report "# $level, placement wires, ideal clocks"
} else {
    puts $report [format "# %s, %s wires: %d registers, mean clock arrival %.3f ns" $level $wires $count $mean]
}
set macros 0
foreach inst [get_cells -filter "ref_name == $sram_master"] {
    set name [get_full_name $inst]
    foreach port {A B} {
        set clock [get_pins $name/${port}_CLK]
        set arrival [get_property $clock arrival_max_rise]
        set worst ""
        set early ""
        set late ""
        foreach path [find_timing_paths -from $clock -path_delay max -group_path_count 64 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set capture [get_property [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"] arrival_max_rise]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$early eq "" || $capture < $early} { set early $capture }
            if {$late eq "" || $capture > $late} { set late $capture }
        }
        if {$worst eq ""} {
            error "read paths: no path from $name/${port}_CLK"
        }
        if {$wires eq "placement"} {
            puts $report [format "%s port %s: worst read slack %.3f ns" $name $port $worst]
        } else {
            puts $report [format "%s port %s: clock %.3f ns, %.3f before the mean; capture clocks %.3f to %.3f; worst read slack %.3f ns" \
                $name $port $arrival [expr {$mean - $arrival}] $early $late $worst]
        }
    }
    incr macros
}
close $report
if {!$macros} {
    error "read paths: no macro of $sram_master"
}
puts "read paths written: $macros macros"
