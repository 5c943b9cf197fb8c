# Top scan chains, stitched by location after global placement

source flow/open.tcl
source flow/scan_procs.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Lane segments, as the lane's own stitching left them
set segment_length {}
set chains_file [open $::env(LANE_CHAINS)]
foreach line [split [read $chains_file] \n] {
    if {[regexp {^(\d+) (\d+) } $line -> k length]} {
        dict set segment_length $k $length
    }
}
close $chains_file

# Registers by clock
set by_clock {}
foreach flop [scan_flops] {
    dict lappend by_clock [scan_clock_of $flop] $flop
}
foreach clock [dict keys $by_clock] {
    if {$clock ni {clk reg_clk}} {
        error "scan: [llength [dict get $by_clock $clock]] flops on no known clock, the first [[lindex [dict get $by_clock $clock] 0] getName]"
    }
}
set core_flops [dict get $by_clock clk]
set register_flops [dict get $by_clock reg_clk]

# Chain lengths
# The top's clk flops go first to the chains of their own and then, where
# those would grow longer than the chains through the lanes, to the tail of
# those chains after the last lane, so that all clk chains come out about
# as long. The first lane's scan inputs stay on their pins, as in the RTL.
set through_lanes {}
set total [llength $core_flops]
for {set k 0} {$k < $lane_chains} {incr k} {
    dict set through_lanes $k [expr {[llength $lanes] * [dict get $segment_length $k] + 1}]
    incr total [dict get $through_lanes $k]
}
set target [expr {int(ceil(double($total) / ($lane_chains + [llength $core_chains])))}]
set tails {}
set spare [expr {[llength $core_flops] - [llength $core_chains] * ($target - 1)}]
for {set k 0} {$k < $lane_chains} {incr k} {
    set tail [expr {max(0, min($spare, $target - [dict get $through_lanes $k]))}]
    dict set tails $k $tail
    incr spare -$tail
}

# Order
# Along the band from west to east. The tails take the east end, between
# the last lane's scan pins and the test pins, and the top's own chains the
# rest.
set order [lreverse [scan_order $core_flops $scan_stripe x]]
set cursor 0
set members {}
for {set k 0} {$k < $lane_chains} {incr k} {
    dict set members $k [lrange $order $cursor [expr {$cursor + [dict get $tails $k] - 1}]]
    incr cursor [dict get $tails $k]
}
set rest [expr {[llength $order] - $cursor}]
set index 0
foreach k $core_chains {
    set share [expr {int(ceil(double($rest) / ([llength $core_chains] - $index)))}]
    dict set members $k [lrange $order $cursor [expr {$cursor + $share - 1}]]
    incr cursor $share
    incr rest -$share
    incr index
}
dict set members $register_chain [scan_order $register_flops $scan_stripe x]

# Stitching
# Each chain ends in one rising-edge flop at its scan output pin, so that
# the lanes' lockup latches launch no half-period path onto the pin and no
# chain ends on a synchronizer. A chain through the lanes starts at its pin
# and goes on after the last lane with its tail, nearest flop first.
set last_lane [$block findInst [lindex $lanes end]]
set report [open $build/scan_chains.txt w]
puts $report "# chain clock flops lanes tail end"
set listing [open $build/scan_order.txt w]
foreach k [dict keys $members] {
    set flops [dict get $members $k]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set clock [expr {$k == $register_chain ? "reg_clk" : "clk"}]
    set through [expr {$k < $lane_chains}]
    if {$through} {
        set start [$last_lane findITerm "scan_out\[$k\]"]
        set net [scan_net_of $last_lane "scan_out\[$k\]"]
    } else {
        set start $scan_in
        set net [$scan_in getNet]
    }
    if {[llength $flops] > 1 &&
        [scan_distance [lindex $flops end] $start] < [scan_distance [lindex $flops 0] $start]} {
        set flops [lreverse $flops]
    }
    # The end flop reads its D in every mode, so a synchronizer's first stage
    # in front of it would feed a second flop. The last flop that is not
    # one moves to the end of the chain.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        set name [[lindex $flops $last] getName]
        if {![scan_matches $name $synchronizer_first_stages]} break
    }
    if {$last >= 0 && $last < [llength $flops] - 1} {
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    }
    set net [scan_link $flops $net]

    set pin [$scan_out getBBox]
    set end_flop [scan_cell $scan_end_flop scan_end_$k [$pin xMin] [[$block getCoreArea] yMin]]
    [$end_flop findITerm D] connect $net
    [$end_flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
    scan_tie_high $end_flop RESET_B $tie_high
    [$end_flop findITerm Q] connect [scan_free_output $scan_out]

    set length [expr {[llength $flops] + 1 + ($through ? [dict get $through_lanes $k] - 1 : 0)}]
    if {$length > $chain_limit} {
        error "scan: chain $k has $length flops, over $chain_limit"
    }
    set lane_part [expr {$through ? "[llength $lanes]x[dict get $segment_length $k]" : 0}]
    puts $report "$k $clock $length $lane_part [llength $flops] 1"
    set names [lmap flop $flops {$flop getName}]
    if {$through} {
        set names [concat [lmap lane $lanes {format "%s:segment%d" $lane $k}] $names]
    }
    puts $listing "chain $k: scan_in\[$k\] [join $names { }] scan_end_$k scan_out\[$k\]"
}
close $report
close $listing
# A buffer at every port, the scan outputs included, so that no port meets
# a register or logic straight
buffer_ports
global_connect

# Input buffers at their pins
# The timing-driven placement buffers some long input nets on its own, with
# the first buffer far inside: each in_data pin then met 0.40 pF of wire,
# which a timing view can only give as a pin load, and the top's views
# missed flat timing by up to 0.131 ns at slow on those inputs. Every input
# but the clocks gets its first buffer next to its pin, kept there and kept
# from later repairs, so that the chip's driver sees one buffer and the long
# wire lies inside the block.
set pin_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pin_buffer_reach [expr {round(20.0 * $dbu)}]
set core [$block getCoreArea]
set pin_buffers_new 0
set pin_buffers_kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk}} continue
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found px py
    set width [$pin_buffer_master getWidth]
    set height [$pin_buffer_master getHeight]
    set x [expr {min(max($px, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($py, [$core yMin]), [$core yMax] - $height)}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) + abs($iy - $y) <= $pin_buffer_reach} {
                $inst setDoNotTouch 1
                incr pin_buffers_kept
                continue
            }
        }
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set inst [odb::dbInst_create $block $pin_buffer_master pin_buffer_$name]
    set inner [odb::dbNet_create $block pin_buffer_net_$name]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr pin_buffers_new
}
global_connect
puts "input buffers at their pins: $pin_buffers_new placed, $pin_buffers_kept kept"

# Buffers on the scan nets along the band, and on every net longer than the
# bound, whose wire resistance the router's extraction reads low
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

write_db $build/5_stitch.odb
write_def $build/5_stitch.def
write_verilog $build/5_stitch.v
