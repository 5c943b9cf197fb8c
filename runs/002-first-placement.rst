Run 002: first placement of both levels
=======================================

Both levels were synthesized and placed from committed scripts (``make lane top``, commit f899ef0),
with scan flops swapped in, the clock gates in place, OCV and uncertainty applied, and the lane's
abstract and timing views under the top. The chains were not stitched yet.

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - logic cells (sign-off's count)
     - 10,763
     - 10,834 (lanes not counted)
   * - registers
     - 1,321
     - 2,281
   * - die (um)
     - 769.92 x 1,750.14
     - 3,140.16 x 1,976.94 (band 226.8, channels 20.08)
   * - utilization (cells and macros over the core)
     - 48.1%
     - 48.9% (lane outlines left out)
   * - setup WNS, slow corner
     - +0.69 ns
     - +0.04 ns
   * - hold WNS, fast corner, before hold repair
     - -0.21 ns
     - -0.26 ns
   * - lane corridor
     - 164 nets on 346 Metal2 and Metal4 tracks (47%, at most 60%)
     -

The lane's worst setup paths run from the B and bin capture flops into the first product registers
(``u_datapath.br_vi``, ``u_datapath.ar_xr``). Before the SRAM read-data capture flops were fixed at
their macro pins, the B read data crossed the corridor unregistered and missed by 0.73 ns, so the
floorplan now places them there.

The top's worst path, ``u_engine.phase`` to ``u_engine.sum``, has about 35 levels of logic and only
0.04 ns to spare before the clock tree and wires, so the engine is being re-pipelined. The hold misses at
both levels sit at SRAM data and BIST inputs and are left to hold repair after the clock tree.

Both placed DEFs pass the early sign-off checks (lock, sdc, constrained, exceptions). The lane's
global-placement netlist is equivalent to the RTL with ``scan_en`` held low. The outlines are the plan's
first estimate; at the measured area the lane would be about 1,497 um tall at 56%.
