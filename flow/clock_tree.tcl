# Clock trees, then setup and hold repair on the propagated clocks

source flow/open.tcl

set_routing_layers -signal $routing_layers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# SRAM clocks
# The tree gives each macro a leaf buffer of its own. That buffer is moved
# up past the buffers above it, as many as the settings name, so that the
# macro is clocked that much before its registers: its read data leaves late
# in the period, and its inputs need a long hold. Inverting stages and
# drivers that would pass the fanout limit are not passed.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set leaves {}
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set leaves [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    dict for {name net} $leaves {
        set leaf ""
        set shared 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            } elseif {[[[$iterm getInst] getMaster] getName] ne $sram_master} {
                set shared 1
            }
        }
        if {$leaf eq "" || $shared} continue
        set input [$leaf findITerm A]
        for {set stage 0} {$stage < $sram_clock_stages_early} {incr stage} {
            set driver ""
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} break
            set upper [[$driver findITerm A] getNet]
            if {[llength [$upper getITerms]] > $cts_cluster_size} break
            $input disconnect
            $input connect $upper
            incr moved
        }
    }
}
puts "SRAM clock leaves moved up: $moved stages"

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Repair
# The SRAM inputs need hold slack beyond the uncertainty, see the margin in
# the settings.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $build/7_setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew fanout} > $build/7_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $build/7_hold_ends.txt
report_checks -path_delay min -scenes slow -group_path_count 20 -format end > $build/7_hold_slow_ends.txt
foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}

write_db $build/7_cts.odb
write_def $build/7_cts.def
write_verilog $build/7_cts.v
