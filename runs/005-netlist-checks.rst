Run 005: netlist checks before routing
======================================

The project's own netlist checks ran in the four-state simulator without delays (``make netlist``,
commit 639a1b5): the reset check on the RTL and the synthesized netlists, the full MBIST run on the
synthesized netlists, and scan shift and capture on the stitched netlists of both levels, with lanes 1
to 3 clocked 0.7, 1.4 and 2.1 ns after lane 0. The same checks also passed on the top's clock-tree
netlist with the lane's routed netlist.

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - result
     - figure
   * - reset: no control output unknown
     - RTL, synthesized
     - pass
     - 71 cycles, 0 errors
   * - MBIST, full run
     - synthesized
     - pass
     - done 10,275 cycles after the start request (10,300 at the status read), fail bits 0
   * - MBIST, one stuck cell in each of the 15 tables
     - synthesized
     - pass
     - each sets only its own fail bit
   * - scan shift, lane clocks apart
     - stitched
     - pass
     - 16 chains: 15 of 504 to 506 flops on clk, one of 91 on reg_clk
   * - scan capture, every SRAM output unknown
     - stitched
     - pass
     - 0 unknowns in 16 chains

Each check refused a broken netlist made by a recipe in tests/cases/ (``make netlist-cases``): lane 2's
reset tied off gave 157 errors in the reset check; lane 1's B fail flop tied low hid a stuck cell in that
table; lockup latches held open shifted the stream 3 cycles early; and lane 2 cut off from ``test_mode``
left 32 to 89 unknowns per chain after capture.

Two findings. The scan outputs follow their chains' last flops outside shift, and the interface
description said they were low; the description now says what they do. The top's ``clk`` flops were
spread over all 15 ``clk`` chains in front of the lane segments (chains of 506 flops), so the hop from a
top flop into lane 0 had no lockup latch. The top's own chains would need about 2,300 flops, more than
three chains of 600 hold, so the flow now puts each lane chain's share of top flops at its tail, after
lane 3's lockup latch, and every hop into a lane starts at a pin or a latch.

Not run: timing in simulation (no SDF), and the final routed top, whose routing had not finished.
