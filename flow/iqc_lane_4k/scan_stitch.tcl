# 4K lane scan segments, stitched by location after global placement

source flow/open.tcl
source flow/scan_procs.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Heads
# A segment's first flop takes the scan input from the lane before within
# what its scan_in budget leaves, about 1.1 ns, so it must stand by the pin.
# Each segment therefore starts at the free flop nearest its scan_in pin. The
# segments that serve the north band would otherwise start 1,500 um away.
set flops [scan_flops]
set heads {}
for {set k 0} {$k < $scan_segments} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set nearest ""
    foreach flop $flops {
        if {[dict exists $heads $flop]} continue
        set distance [scan_distance $flop $scan_in]
        if {$nearest eq "" || $distance < $best} {
            set nearest $flop
            set best $distance
        }
    }
    dict set heads $nearest $k
    set head($k) $nearest
}

# Segments
# The other flops are cut, in serpentine order from the south edge north,
# into equal stretches. Each follows its head from the stretch's end nearer
# to it.
set rest {}
foreach flop $flops {
    if {![dict exists $heads $flop]} {
        lappend rest $flop
    }
}
set order [scan_order $rest $scan_stripe y]
set per_stretch [expr {int(ceil(double([llength $order]) / $scan_segments))}]
if {$per_stretch + 1 > $chain_limit} {
    error "scan: [llength $flops] flops need [expr {$per_stretch + 1}] a segment, over $chain_limit"
}

set report [open $build/scan_chains.txt w]
puts $report "# segment flops first last"
set longest 0
for {set k 0} {$k < $scan_segments} {incr k} {
    set stretch [lrange $order [expr {$k * $per_stretch}] [expr {($k + 1) * $per_stretch - 1}]]
    if {[scan_distance $head($k) [[lindex $stretch end] findITerm SCD]] < [scan_distance $head($k) [[lindex $stretch 0] findITerm SCD]]} {
        set stretch [lreverse $stretch]
    }
    set segment [linsert $stretch 0 $head($k)]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set last [scan_link $segment [$scan_in getNet]]

    # Lockup latch at the scan output pin. It is transparent while clk is
    # low, so the next lane's first flop takes the bit half a period after
    # this lane's last flop launched it, whatever the skew between the lanes.
    set pin [$scan_out getBBox]
    set latch [scan_cell $lockup_latch scan_lockup_$k [$pin xMin] [[$block getCoreArea] yMin]]
    [$latch findITerm D] connect $last
    [$latch findITerm GATE_N] connect $clock_net
    scan_tie_high $latch RESET_B $tie_high
    [$latch findITerm Q] connect [scan_free_output $scan_out]

    puts $report "$k [llength $segment] [[lindex $segment 0] getName] [[lindex $segment end] getName]"
    set orders($k) [lmap flop $segment {$flop getName}]
    set longest [expr {max($longest, [llength $segment])}]
}
close $report

set listing [open $build/scan_order.txt w]
for {set k 0} {$k < $scan_segments} {incr k} {
    puts $listing "segment $k: scan_in\[$k\] [join $orders($k) { }] scan_lockup_$k scan_out\[$k\]"
}
close $listing
puts "scan: [llength $flops] flops in $scan_segments segments of at most $longest"

# A buffer at every port, the scan outputs included, so that no port meets
# a register or logic straight
buffer_ports
global_connect

# Buffers on the scan nets that cross the lane
estimate_parasitics -placement
repair_design

write_db $build/5_stitch.odb
write_def $build/5_stitch.def
write_verilog $build/5_stitch.v
