Run 007: first full sign-off of the lane
========================================

The lane was taken through scan stitching, clock tree, global and detailed routing, antenna repair,
fill and GDS merge from committed scripts, and the sign-off command ran on it whole (excerpt in
runs/excerpts/iqc_lane-signoff-2.txt, report of 16:24 at commit 1a8b8dc's flow).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, worst mode
     - +1.044 ns (func, capture and mbist); shift +3.243 ns
   * - hold slack, fast corner
     - +0.075 ns
   * - clock latency, skew, slew (slow)
     - 1.165 ns, 0.088 ns, 52 ps
   * - router violations, DRC, LVS
     - 0, pass, pass (the SRAMs as the kit's black boxes)
   * - static IR drop, workload
     - 0.085% (1.0 mV), against 2%
   * - power, workload
     - 22.3 mW (macros 7.7 mW)
   * - cells, cell area, utilization
     - 11,233 logic cells, 201,562 um2, 48.8%
   * - coverage, mutants
     - 99.5% lines, 97.1% branches; 100% and 85%

27 checks passed. Gate simulation failed in all 20 runs, because the bench's SRAM models judged BIST
pin activity from the random start state before the first reset (the March order check fired at the
first clock edge). The models now judge only what follows the first reset, and the lane's gate
simulation passes all 22 runs (11 tests on both netlists, from three random starts and from all ones).
An earlier run of the same flow also failed the electrical check on 101 lane outputs with no buffer
between the output register and the pin; the flow now buffers them. The remaining open item is the
recorded figures file, which needs a whole run with ``--record``.
