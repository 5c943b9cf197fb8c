Run 018: release 1.1
====================

Release 1.1 is commit bd600df, tagged ``v1.1``. It was cloned into an empty folder with a build folder of
its own, and there ``make layout``, ``make signoff`` (the full sign-off of both levels, with the kit's
extra DRC rules, the netlist checks and the own checks with their cases), ``signoff run --release`` of
both levels (each with its own ``--out``) and ``make handoff`` with the hand-off checks ran from nothing,
with 6 threads and the release runs beside the others. The layout took 5 minutes 33 seconds, and the
top's release run 20 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/iqc_lane.toml``, extra DRC rules included
     - SIGNOFF PASS, 30 checks; DRC 963 s
   * - ``signoff run signoff/maribo_iqc.toml``, extra DRC rules included
     - SIGNOFF PASS, 31 checks; DRC 1,577 s
   * - ``signoff run ... --release``, both levels
     - SIGNOFF PASS at both levels
   * - netlist checks and their bad cases
     - pass, every bad case refused
   * - own checks
     - flat timing, transitions, utilization, channels, drop under MBIST, the lane budgets, the mutant
       and product proofs pass. The clock latency check fails: one register of the top's ``clk`` tree
       stands 0.339 ns from the mean at the slow corner (the tree's skew 0.437 ns), against 0.3 ns;
       the SRAM clock pins are within the bound. The shape is 1.692:1. The correlation fails on the
       one endpoint that sign-off does not time (see run 016). Every bad case refused but two, which could not fail: the product proofs'
       case named a synthesized instance that the lane's new synthesis no longer has, and the
       correlation's case shifted slacks by 0.1 ns, inside the 5% tolerance of the lane's paths. Both
       were mended after the release commits
   * - hand-off and its checks
     - ``make handoff`` wrote every view, ``commit.txt`` naming the release commit. LEF against GDS passes at
       both levels; the flat netlist is proven equal to the RTL at both levels; a fresh timing session
       from the hand-off files gives sign-off's slack within 20 ps in every mode; the top's timing
       views against flat timing fail (slow input arcs 102 and 100 beyond, worst 0.171 ns; fast 11 arcs beyond, run 016). The equivalence check's case could not run, since
       its recipe named an instance of release 1.0's netlist; it was mended after the release

Figures of the release run, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - setup slack, func / shift / capture
     - \+0.990 / +3.039 / +1.172 ns
     - \+0.217 / +0.103 / +0.103 ns (the test modes' worst is the reset bypass)
   * - hold slack
     - \+0.080 ns
     - \+0.061 ns
   * - clock latency, skew, slew
     - 1.235 ns, 0.130 ns, 53 ps
     - 2.258 ns, 0.191 ns, 56 ps
   * - static drop, workload
     - 0.082%
     - 0.094%
   * - power, workload, typical corner
     - 22.4 mW
     - 105.9 mW for the block
   * - cells, utilization
     - 200,972 um2, 55.9%
     - 275,315 um2, 55.9%
   * - die
     - 758.4 x 1,549.8 um
     - 3,043.68 x 1,799.28 um (1.692:1)

Release 1.1 therefore leaves the clock latency of the top's tree and the shape open. Release 1.2 (run
020) closes both.
