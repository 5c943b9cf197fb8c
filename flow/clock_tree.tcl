# Clock trees, then setup and hold repair on the propagated clocks

source flow/open.tcl

set_routing_layers -signal $routing_layers
set cts_options {}
if {[info exists cts_leaf_buffer]} {
    lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew {*}$cts_options
set_propagated_clock [all_clocks]

# SRAM clocks
# The tree gives each macro's clock pin a leaf buffer of its own. That
# buffer is moved up past the buffer above it, or past as many as the
# settings' stages ask, so that the macro is clocked before its registers
# and its inputs' long hold needs fewer hold buffers. The base's read paths
# need no such advance, the 4K lane's do. A stage can be more than the bound
# on insertion delay, so the leaf is then made weaker, a size at a time,
# until the pin stands within the advance that the settings allow.
if {![info exists sram_clock_stages]} {
    set sram_clock_stages 1
}
set block [ord::get_db_block]
set moved {}
foreach inst [$block getInsts] {
    if {$sram_clock_advance <= 0 || [[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set leaf ""
        set shared 0
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isOutputSignal]} {
                set leaf [$sink getInst]
            } elseif {[$sink getInst] ne $inst} {
                set shared 1
            }
        }
        if {$leaf eq "" || $shared || ![string match *buf* [[$leaf getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $moved [$leaf getName]]} {
            dict lappend moved [$leaf getName] $pin
            continue
        }
        set input [$leaf findITerm A]
        set lower [$input getNet]
        set uppers {}
        set net $lower
        for {set stage 0} {$stage < $sram_clock_stages} {incr stage} {
            set driver ""
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} {
                    set driver [$sink getInst]
                }
            }
            if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            if {[llength [$net getITerms]] > $cts_cluster_size} break
            lappend uppers $net
        }
        if {![llength $uppers]} continue
        $input disconnect
        $input connect [lindex $uppers end]
        dict set moved [$leaf getName] [list $uppers [[$leaf getMaster] getName] $lower $pin]
    }
}

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$total / $count}]
dict for {name entry} $moved {
    set leaf [$block findInst $name]
    set pins [lassign $entry uppers master lower]
    set pin [lindex $pins 0]
    # A leaf that the weakest size leaves too early tries the stage below,
    # with its own size again.
    for {set stage [llength $uppers]} {$stage > 0} {incr stage -1} {
        if {$stage < [llength $uppers]} {
            replace_cell $name $master
            set input [$leaf findITerm A]
            $input disconnect
            $input connect [lindex $uppers [expr {$stage - 1}]]
        }
        foreach weaker $sram_leaf_sizes {
            if {$mean - [get_property $pin arrival_max_rise] <= $sram_clock_advance} break
            regexp {_(\d+)$} [[$leaf getMaster] getName] -> drive
            regexp {_(\d+)$} $weaker -> size
            if {$size < $drive} {
                replace_cell $name $weaker
            }
        }
        if {$mean - [get_property $pin arrival_max_rise] <= $sram_clock_advance} break
    }
    # A leaf that is too early at every stage goes back where the tree put
    # it.
    if {$mean - [get_property $pin arrival_max_rise] > $sram_clock_advance} {
        replace_cell $name $master
        set input [$leaf findITerm A]
        $input disconnect
        $input connect $lower
    }
    foreach pin $pins {
        puts [format "SRAM clock %s: %.3f ns before the mean, leaf %s" [get_full_name $pin] \
            [expr {$mean - [get_property $pin arrival_max_rise]}] [[$leaf getMaster] getName]]
    }
}

# Lane clocks
# A lane's registers stand its own tree behind its clk pin, and the top's
# tree may reach that pin too early for them to meet the top's registers.
# Where the settings give the lanes' inside latency, buffers go in front of
# each lane's clk pin until its registers fall no more than the settings'
# lead before the top's mean.
if {[info exists lane_clock_insertion]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master_name} continue
        set pin [get_pins [$inst getName]/clk]
        set added 0
        while {$added < $lane_clock_stages} {
            set lead [expr {$mean - [get_property $pin arrival_max_rise] - $lane_clock_insertion}]
            if {$lead <= $lane_clock_lead} break
            insert_buffer -buffer_cell $lane_clock_buffer -load_pins [list [get_full_name $pin]] \
                -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
            estimate_parasitics -placement
            incr added
        }
        set lead [expr {$mean - [get_property $pin arrival_max_rise] - $lane_clock_insertion}]
        puts [format "lane clock %s: registers %.3f ns before the mean, %d buffers added" [get_full_name $pin] $lead $added]
    }
}

report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Spare flops
# The tree builder stops at a kept register, so the spare flops were left
# free until now. With the tree built they are kept from the repairs by
# name, as the spare gates are.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "spare flops kept from the repairs: $kept"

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
