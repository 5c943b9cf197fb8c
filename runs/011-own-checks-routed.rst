Run 011: own checks on the signed-off levels
============================================

The project's own checks ran on the layouts and the sign-off command's extraction of run 010: the netlist
checks on the routed netlists of both levels (``make netlist netlist-cases NETLIST=final
SCAN_STAGE=final``), then flat timing, clock latency, the layout targets and drop under MBIST (``make
checks checks-cases``). Each check was also fed its bad input and refused it. Lines from the reports are in
runs/excerpts/netlist-checks-routed.txt and runs/excerpts/own-checks-routed.txt. Unlike run 008, the
top's wires here are extracted, not estimated.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - run 008 (top estimated)
     - this run
   * - flat timing, setup at slow, every mode
     - 0
     - \+0.421 ns
     - \+0.810 ns (func, capture, mbist), +2.180 ns (shift)
   * - flat timing, hold at fast, every mode
     - 0
     - \-0.106 ns at 78 endpoints
     - \+0.052 ns
   * - clock latency, farthest register from its level's mean (slow)
     - 0.3 ns
     - 0.329 ns (top)
     - top 0.290 ns, lanes 0.229 ns
   * - lane mean against the top's (slow)
     - 0.3 ns
     -
     - \-0.078 to -0.040 ns
   * - hold buffers and delay cells
     - 10% of cell area
     - 0.99% (lane), 1.20% (top)
     - 0.99% (lane), 0.94% (top)
   * - utilization
     - 56%
     - 48.8% (lane), 52.9% (top, 225 um band)
     - 48.8% (lane), 42.1% (top, 291 um band)
   * - channels between lanes
     - 25 um
     - 20.08 um
     - 20.08 um
   * - static drop under MBIST, worst rail
     - 2% (lane), 1% (top)
     - 0.077% (lane), 0.086% (top)
     - 0.077% (lane), 0.077% (top)
   * - MBIST on the routed netlists
     - done, 15 fail bits, 12,000 cycles
     - not part of run 008
     - 10,300 cycles to the done read-back, a stuck cell found in each of the 15 tables
   * - four-state reset check
     - no control output unknown
     - not part of run 008
     - pass, 71 cycles
   * - scan shift, lanes 0.7 ns apart, and capture with every SRAM output unknown
     - every bit intact, no unknown loaded
     - not part of run 008 (run 005: lane segments only)
     - pass on all 16 chains (506 flops at most)

The netlist checks first failed on scan shift. The top now stitches its spare flops as a tail behind
the lane segments, and the scan bench still read the chain table's earlier layout, with heads before
the lanes. It counted 509 flops for the 506 that chains 0 to 10 hold. The bench now reads lanes, tail
and end flop in that order, and every chain shifts and captures clean (commit 58e3d79).

The layout check's bad case first passed: its 8,000 added delay cells raised the top to only 55.1%, since
the band grew. With 10,000 cells it reads 58.3% and the check refuses it, along with the hold buffers
and the moved lane. Across the levels the clock arrivals spread by 0.400 ns at the slow corner. The
budgets count from each level's mean, though, and both means agree within 0.08 ns.

Utilization is the one target missed. The check holds it to at most 56%, and both levels are well under
that, so their dies are larger than the specification wants. The specification's Sizing section derives
the outlines at 56%. Neither has been laid out, and the row stays in signoff/pending.
