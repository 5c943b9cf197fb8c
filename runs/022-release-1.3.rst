Run 022: release 1.3
====================

Release 1.3 is commit 1c7b233, tagged ``v1.3``: release 1.2's outline and RTL with the flow and checks of
run 021. It was cloned into an empty folder with a build folder of its own. There ``make layout`` ran at
commit a83e320, whose flow inputs 1c7b233 leaves as they are (it adds the recorded figures and the
tools' notes), and took 6 minutes 8 seconds with 8 threads. Its DEFs and netlists equal byte for byte
those of the working build of run 021. The checkout then moved to 1c7b233 with no change left in the
tree, a second ``make layout`` ran nothing (1 s), and ``make signoff`` (the full sign-off of both levels
with the kit's extra DRC rules, the netlist checks and the own checks with their cases) ran from there,
73 minutes with 8 threads. ``signoff run --release`` of each level ran beside it, each with its own
``--out``, and ``make handoff`` with the hand-off checks after it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/iqc_lane.toml``, extra DRC rules included
     - SIGNOFF PASS, 30 checks; DRC 886 s; record within 2% of ``runs/signoff.csv``
   * - ``signoff run signoff/maribo_iqc.toml``, extra DRC rules included
     - SIGNOFF PASS, 31 checks; DRC 2,143 s, beside the release run
   * - ``signoff run ... --release``, both levels
     - SIGNOFF PASS at both levels (571 s and 965 s)
   * - netlist checks and their bad cases
     - reset, MBIST (each of the 15 planted faults sets its own fail bit alone), scan shift and capture
       pass on the final netlists; every bad case refused
   * - own checks
     - all pass: flat timing in every mode at both corners, clock latency, transitions, layout targets,
       drop under MBIST, the lane budgets, the mutant and product proofs, the timing correlation at both
       levels and ``docs-current``. Every bad case refused
   * - hand-off and its checks
     - ``make handoff`` wrote every view, ``commit.txt`` naming 1c7b233 with no uncommitted change. LEF
       against GDS passes at both levels; the top's timing views agree with flat timing on all 1,490 arcs
       of each corner (worst 8 ps at slow, 4 ps at fast); the flat netlist is proven equal to the RTL at
       both levels; a fresh timing session from the hand-off files gives sign-off's slack to within
       0.1 ps in every mode. Each bad case refused
   * - netlist runs with routed delays
     - ``make netlist-sdf`` at slow and at fast on the same build: MBIST clean to the done read-back in
       10,298 cycles at slow and 10,300 at fast, and each of the 15 planted faults sets its own fail bit
       alone; scan capture loads no unknown on all 16 chains; every timing-check violation is an accepted kind (slow: 113 in
       each MBIST run, 71 of them while the nets settle, and 232 in capture; fast: 6 and 0)

Figures of the release run, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - setup slack, func / shift / capture
     - \+0.944 / +3.191 / +1.511 ns
     - \+0.291 / +1.890 / +0.291 ns
   * - hold slack
     - \+0.067 ns
     - \+0.030 ns
   * - flat timing of both levels, setup / hold
     - \-
     - \+0.291 / +0.030 ns in func, capture and mbist; shift setup +1.890 ns
   * - clock latency, skew, slew
     - 1.044 ns, 0.133 ns, 54 ps
     - 1.677 ns, 0.173 ns, 60 ps
   * - worst transition at slow, every mode
     - 1.73 ns
     - 1.80 ns
   * - static drop, workload / MBIST
     - 0.062% / 0.079%
     - 0.091% / 0.075%
   * - power, workload, typical corner
     - 22.2 mW
     - 105.2 mW for the block
   * - cells, utilization
     - 200,415 um2, 55.8%
     - 274,987 um2, 55.4%
   * - die
     - 742.08 x 1,583.82 um = 1,175,321 um2
     - 2,978.40 x 1,840.86 um = 5,482,817 um2 (1.618:1)

The timing correlation, flow minus sign-off over each table's 20 endpoints: at the lane +0.012 to
+0.023 ns in the flow's mode (the 20 scan enable pins that only the flow times listed), -0.105 to
-0.007 ns in capture, -0.024 to +0.014 ns for hold; at the top -0.189 to +0.009 ns in the flow's mode
and in capture, -0.025 to +0.012 ns for hold.

Against release 1.2 the top gains 0.188 ns of setup and loses 0.026 ns of hold. The setup comes from the
input buffers at the pins (run 021); the hold path at the fast corner is now the top's MBIST read enable
into a capture SRAM's ``A_BIST_REN`` pin, 0.030 ns against the hold ECO's target of 0.03 ns. The lines
of the sign-off runs are in ``runs/excerpts/release-1.3.txt`` and those of the own and hand-off checks
in ``runs/excerpts/release-1.3-checks.txt``.
