# Lane scan segments, stitched by location after global placement

source flow/open.tcl
source flow/scan_procs.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Segments
# The flops are cut, in serpentine order from the south edge north, into
# equal segments, so that each segment stays in one stretch of the lane.
set order [scan_order [scan_flops] $scan_stripe y]
set per_segment [expr {int(ceil(double([llength $order]) / $scan_segments))}]
if {$per_segment > $chain_limit} {
    error "scan: [llength $order] flops need $per_segment a segment, over $chain_limit"
}

set report [open $build/scan_chains.txt w]
puts $report "# segment flops first last"
for {set k 0} {$k < $scan_segments} {incr k} {
    set segment [lrange $order [expr {$k * $per_segment}] [expr {($k + 1) * $per_segment - 1}]]
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {[scan_distance [lindex $segment end] $scan_in] < [scan_distance [lindex $segment 0] $scan_in]} {
        set segment [lreverse $segment]
    }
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
}
close $report

set listing [open $build/scan_order.txt w]
for {set k 0} {$k < $scan_segments} {incr k} {
    puts $listing "segment $k: scan_in\[$k\] [join $orders($k) { }] scan_lockup_$k scan_out\[$k\]"
}
close $listing
puts "scan: [llength $order] flops in $scan_segments segments of at most $per_segment"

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
