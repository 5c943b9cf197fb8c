Run 020: release 1.2
====================

Release 1.2 is commit 2f4ea9d, tagged ``v1.2``: release 1.1's flow with the lane outline of run 019. It
was built and signed off from a clean checkout in the same way as release 1.1 (run 018), beside it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/iqc_lane.toml``, extra DRC rules included
     - SIGNOFF PASS, 30 checks; DRC 925 s
   * - ``signoff run signoff/maribo_iqc.toml``, extra DRC rules included
     - SIGNOFF PASS, 31 checks; DRC 1,554 s
   * - ``signoff run ... --release``, both levels
     - SIGNOFF PASS at both levels
   * - netlist checks and their bad cases
     - pass, every bad case refused
   * - own checks
     - clock latency, transitions, layout targets (shape 1.618:1, utilization, channels), drop under
       MBIST, the lane budgets, the mutant and product proofs pass. Flat timing fails hold at the fast
       corner by 12 ps on 26 of the distributor's beat registers (``u_distributor.beat_data[47]`` and
       others), in every mode; setup passes. The correlation fails on the one endpoint that sign-off does
       not time (see run 016). Every bad case refused but two, which could not fail: the product proofs'
       case named a synthesized instance that the lane's new synthesis no longer has, and the
       correlation's case shifted slacks by 0.1 ns, inside the 5% tolerance of the lane's paths. Both
       were mended after the release commits
   * - hand-off and its checks
     - ``make handoff`` wrote every view, ``commit.txt`` naming the release commit. LEF against GDS passes at
       both levels; the flat netlist is proven equal to the RTL at both levels; a fresh timing session
       from the hand-off files gives sign-off's slack within 20 ps in every mode; the top's timing
       views against flat timing fail (slow input arcs 100 and 88 beyond, worst 0.131 ns; everything else within, run 016). The equivalence check's case could not run, since
       its recipe named an instance of release 1.0's netlist; it was mended after the release

The netlist runs with routed delays (``make netlist-sdf``) ran afterwards on the same build, at the slow
and the fast corner: MBIST is clean in 10,298 cycles to the done read-back and each of the 15 planted
faults sets its own fail bit alone, scan capture loads no unknown on all 16 chains, and every timing-check
violation is one of the accepted kinds (slow 97 and 238, fast 19 and 50). Their bad cases were not run
this time.

Flat timing times the top with the lanes' netlists and sign-off's extraction of both levels, where
sign-off and the flow's hold check time the top with the lanes' views. The missing paths run from the
``in_data`` pins to the distributor's first registers, inside the top, and sign-off reads them at
+0.056 ns or better, so the two timings differ by about 68 ps on paths that touch no lane. The cause was
not found in this run; the row stays open.

Figures of the release run, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - setup slack, func / shift / capture
     - \+0.942 / +3.052 / +1.236 ns
     - \+0.103 / +0.942 / +0.103 ns
   * - hold slack
     - \+0.074 ns
     - \+0.056 ns
   * - clock latency, skew, slew
     - 1.041 ns, 0.129 ns, 56 ps
     - 2.091 ns, 0.107 ns, 58 ps
   * - static drop, workload
     - 0.065%
     - 0.097%
   * - power, workload, typical corner
     - 22.3 mW
     - 105.1 mW for the block
   * - cells, utilization
     - 201,462 um2, 55.9%
     - 274,876 um2, 55.3%
   * - die
     - 742.08 x 1,583.82 um = 1,175,321 um2
     - 2,978.40 x 1,840.86 um = 5,482,817 um2 (1.618:1)
