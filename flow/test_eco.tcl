# Capture-mode ECO on the routed design

# The capture mode's late paths, the test bypass of rst_n among them, are
# repaired once before routing (flow/capture_repair.tcl). This stage repairs
# what the routed wires made late again and routes what changed.
set ::env(IQC_MODE) capture
set ::clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal $routing_layers

read_routed_parasitics
begin_edits
read_routed_parasitics
report_checks -path_delay max -scenes slow -format slack_only

# A level may bound its test bypass of rst_n more tightly for this repair
# than its constraints do, where that path is long enough for the two
# timers to differ. The bound is read from the level's constraints, which
# keep it in a variable of their own.
if {[info exists reset_repair_tightening]} {
    set source [open constraints/$level.sdc]
    set found [regexp -line {^set test_reset_bound ([0-9.]+)$} [read $source] -> test_reset_bound]
    close $source
    if {!$found} {
        error "test ECO: constraints/$level.sdc sets no test_reset_bound"
    }
    set_max_delay [expr {$test_reset_bound - $reset_repair_tightening}] -ignore_clock_latency -from [get_ports rst_n]
}

# The routed repairs leave chains of small repeaters on the reset nets, where
# each step of a repair gains too little to be taken. Every buffer between a
# late reset pin and the gate that drives its tree is made at least size 4.
set block [ord::get_db_block]
set upsized {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || ![string match *RESET* [get_name $pin]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> size]} break
        if {$size < 4 && ![dict exists $upsized [$driver getName]]} {
            dict set upsized [$driver getName] 1
            replace_cell [$driver getName] sg13g2_buf_4
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "capture repair: [dict size $upsized] reset buffers made size 4"
price_period_in_area $capture_area_per_period
repair_timing -setup -setup_margin $setup_margin
price_period_in_area $area_per_period
set result [route_edits $extraction_rules [list -droute_time_limit $route_time_limit]]
global_route -end_incremental
puts "test eco: $result"

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas

# Reports on the corners' parasitics, in capture mode
read_routed_parasitics
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3 > $build/10_capture_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/10_test.odb
write_def $build/10_test.def
write_verilog $build/10_test.v
