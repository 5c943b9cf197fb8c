Run 008: checks across the levels, before the top was routed
============================================================

The project's own checks (``make checks``, commit ecbc934) ran with the lane's sign-off output and the
top's global-route database, whose wires were estimated from placement, since the top's detailed route
had not closed. The top's figures are therefore estimates.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - flat setup, slow, every mode
     - pass
     - WNS +0.421 ns (a 64x64 macro's BIST data input); shift +1.031 ns
   * - flat hold, fast
     - fail
     - -0.106 ns, TNS -6.088 ns, 78 endpoints, all at ``u_distributor.beat_data`` inside the top,
       before the routed hold repair
   * - paths across a lane boundary
     - pass
     - worst hold +0.040 ns (fast, ``u_lane2/res_data[25]`` to ``out_data[89]``); worst setup +1.031 ns
   * - insertion delay, lanes (slow)
     - pass
     - means 1.944 to 2.062 ns, 0.270 ns spread in each
   * - insertion delay, top (slow)
     - fail
     - 0.329 ns from the mean at ``u_distributor.bin_data``, against 0.3 ns
   * - insertion delay, ``reg_clk``
     - fail
     - the chain's end flop ``scan_end_15`` is off the ``reg_clk`` tree
   * - hold buffers
     - pass
     - 0.99% (lane), 1.20% (top) of cell area, against 10%
   * - utilization
     - pass
     - 48.8% (lane), 52.9% (top), against 56%
   * - channels between lanes
     - pass
     - 20.08 um, against 25 um
   * - static drop under MBIST
     - pass
     - lane 0.077% (VDD), top 0.086% (VDD) with each lane's MBIST power, against 2% and 1%

Each check refused a bad input kept under tests/cases/ (``make checks-cases``): constraints with more
uncertainty than the slack, 8,000 added delay cells and a lane moved by 30 um, and tightened latency and
drop limits. The drop is taken at the typical corner with the supplies fed over each level's top strap
layer, so it leaves out the resistance of the chip's own grid and pads. Each lane's drop uses lane 0's
activity, and the latency report counts neither macro clock pins nor lockup latches.
