Run 035: the 4K's first full pass
=================================

Both 4K levels were taken from synthesis to GDS and through the full sign-off, each level in every
mode, with flat timing and the project's own checks on sign-off's outputs, and recorded as they came
out. The layouts were built from main at e456c6b (the 4K bench, the lane at 890.40 x 1,973.16 um
with its macros clocked early, and the top with the 257 um band) with ``make PRODUCT=4k layout
THREADS=8``, and signed off with ``signoff run signoff/iqc_lane_4k.toml -j 8`` and then
``signoff run signoff/maribo_iqc_4k.toml -j 8``. The own checks are ``make PRODUCT=4k checks`` and
``make PRODUCT=4k netlist`` on sign-off's netlists and extraction, and the runs with routed delays
``make PRODUCT=4k netlist-sdf SDF_CORNER=slow`` and ``fast``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_lane_4k``
     - ``maribo_iqc_4k``
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF FAIL: slack and the die goal
   * - setup, slow corner
     - \+0.183 ns
     - **-0.245 ns**, one endpoint
   * - hold, fast corner
     - \+0.031 ns
     - \+0.036 ns
   * - die
     - 890.40 x 1,973.16 um, 1,756,901 um2
     - 3,571.68 x 2,230.20 um, 7,965,607 um2, **over the goal of 7,962,000 um2**
   * - power (sign-off's workload, typical corner)
     - 26.354 mW
     - 118.07 mW
   * - MBIST, sign-off's figure
     - 10,283 cycles
     - 10,283 cycles
   * - synthesized cells
     - 11,458
     - 9,904
   * - sign-off's run time
     - not recorded
     - 22 min

The top's one failing endpoint is ``u_engine.phase[1]`` to ``u_table_arbiter.g_table[0].data[30]``,
a select that drives a weak ``sg13g2_a22oi_1`` and a ``sg13g2_buf_1`` over long wires across the
band. The flow saw the same path at -0.359 ns after routing; its routed repair sized the cells up but
could not place them (RSZ-9906, "206 sites short" in the crowded rows above the 64x64 macros), so the
path went out as it was.

The die goal failed because the lane, at 890.40 um, makes the top 3,571.68 um wide: the goal at the
band's 2,230.20 um height leaves 3,570.08 um, so a lane of at most 889.92 um (run 034).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock latency (insertion delay)
     - **FAIL at slow**: the lanes' register means stand 0.487 to 0.609 ns before the top's mean of
       2.535 ns, against the bound of 0.3 ns; the top's tree reaches the lanes' ``clk`` pins 0.60 to
       0.71 ns after the clock. Fast passes.
   * - flat timing
     - **FAIL**: setup at slow on the same endpoint as sign-off's; hold met; shift setup +0.936 ns
   * - flow against sign-off
     - **FAIL**: hold at ``scan_out[8]``, 0.011 ns in the flow against 0.106 ns at sign-off
   * - hand-off timing
     - **FAIL** in shift at slow: flat timing +0.936 ns against sign-off's +1.369 ns on ``rst_n`` to
       ``u_lane3`` ``compare_sampled`` ``RESET_B``; the lane's timing view has no path from its reset
       pin through the test-mode reset bypass
   * - transitions
     - lane 1.68 ns, top 1.77 ns, at most 2.0 ns
   * - utilization
     - lane 57.2%, the top's own cells and macros 46.9%
   * - hold buffers
     - lane 1.07%, top 1.56% of cell area
   * - spare reach
     - lane 178.5 um, top 190.2 um
   * - channels, shape, pins
     - 3.36 um; 1.602:1; 379 of 379 pins on the base's edges
   * - drop under MBIST
     - lane 0.160%, top 0.125%
   * - lane budgets, product proofs
     - pass
   * - every bad case of these checks
     - refused

Netlist runs
------------

On sign-off's netlists without delays: reset, MBIST (10,300 cycles to the done read-back; each of
the 15 stuck cells and each stuck cell in the last word read sets its own fail bit alone), scan shift
(16 chains, at most 515 flops, 91 on ``reg_clk``) and capture with every macro output unknown
(no unknown loaded) pass. With routed delays MBIST passes at both corners (10,316 cycles).

Scan capture with routed delays **failed at slow**: four SCE setup violations at the top's flops.
The bench dropped ``scan_en`` 1.0 ns after the clock pin's last shift edge, while the top's tree
delivers that edge about 2.2 ns after the pin at slow, so ``scan_en`` fell before the edge reached
those flops. The integration notes count the 1 ns from the registers' mean clock arrival. The bench
was changed to drop ``scan_en`` 1 ns after the mean arrival that the SDF's own session measures
(63f9b86), and the old timing stays as the refused case ``netlist-sdf-capture-early-case``.

What followed
-------------

The closure runs of the slack, the die goal, the clock latency and the other misses are in run 036.
