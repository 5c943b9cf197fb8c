Run 015: release 1.0
====================

Release 1.0 is commit 5ee55f0. It was cloned into an empty folder, with a build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran there from nothing, with 8
threads: ``make signoff`` took 31 minutes 56 seconds and ``make handoff`` 2 minutes 14 seconds. The release bars ran every check of
both levels. The layouts came out the same as those of run 012, byte for byte in DEF (lane
``c787f97a``, top ``8a6f8173``).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - layout of both levels to GDS
     - built from nothing, with no stage stopped by the router's checks
   * - ``signoff run signoff/iqc_lane.toml --release``
     - SIGNOFF PASS, 30 checks passed (excerpt in runs/excerpts/iqc_lane-release.txt)
   * - ``signoff run signoff/maribo_iqc.toml --release``
     - SIGNOFF PASS, 31 checks passed (excerpt in runs/excerpts/maribo_iqc-release.txt)
   * - netlist checks: reset, MBIST with each of the 15 planted faults, scan shift and capture, and
       their four bad cases
     - pass: reset with no unknown control output, MBIST in 10,300 cycles to the done read-back
       with each planted fault's bit alone, shift and capture on all 16 chains; the four bad cases
       refused
   * - own checks and their bad cases
     - flat timing passes in every mode (setup +0.500 ns, hold +0.052 ns); the clock latency check
       fails at the slow corner on the SRAM clock pins (pending). Run again with ``make -k`` on the
       same build, since the step stops at its first failing check: the layout targets fail only
       the shape (1.692:1, pending), and the MBIST drop (lane 0.078%, top 0.077%) and the lane
       budgets pass; all six bad cases refused
   * - ``make handoff``
     - pass: both GDS, LEF and Liberty at three corners, the flat netlist, SPEF of each level at
       three corners, the SDC of each level and mode, the scan order, the lane budgets, the test
       description, and ``commit.txt`` naming 5ee55f0 with no uncommitted changes
   * - netlist runs with routed delays (``make netlist-sdf netlist-sdf-cases``), slow and fast, run
       after it on the same build
     - pass at both corners: MBIST clean in 10,298 cycles and each of the 15 planted faults' bits
       alone, capture with no unknown, every timing check violation accepted for its written reason,
       both bad cases refused; the same figures as run 013
   * - hand-off checks, run after it on the same build
     - LEF against GDS passes at both levels (every pin within 5 nm); the flat netlist is proven equal
       to the RTL at both levels; a fresh timing session from the hand-off files gives sign-off's
       slack in every mode within 0 ps; the top's timing views miss flat timing by up to 0.336 ns
       (pending); every bad case refused (runs/excerpts/release-1.0-checks.txt)

``make signoff`` therefore ends with "signoff: 1 of 4 steps failed", the own checks, and exits non-zero.
That step now runs every check with ``-k`` after a failure, so a later run reports all of them at once. The sign-off command's release bars ran every check,
and its DRC left out the kit's extra rules, as it does in a release of over 10,000 cells; those rules
passed on the channels layout before re-stitching (run 012).

Figures of the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - setup slack, slow corner, func / shift
     - \+1.019 ns / +3.257 ns
     - \+0.500 ns / +1.301 ns
   * - hold slack, fast corner
     - \+0.075 ns
     - \+0.052 ns
   * - clock latency, skew, slew (slow)
     - 1.062 ns, 0.157 ns, 53 ps
     - 1.712 ns, 0.126 ns, 58 ps
   * - static IR drop, workload
     - 0.099%
     - 0.083%
   * - power, workload, typical corner
     - 22.1 mW
     - 104.4 mW for the block, 88.8 mW of it in the lanes and SRAMs
   * - die area
     - 1,175,368 um2
     - 5,476,433 um2
   * - coverage, lines and branches
     - 99.5%, 97.1%
     - 99.6%, 99.2%
   * - mutants caught, all and control
     - 100%, 100%
     - 96.7%, 90%

Open at release, each in signoff/pending: the die's shape (1.69:1 against about 1.6:1), the clock
latency of the SRAM clock pins at the slow corner (0.356 ns in the lane and 0.313 ns at the top against
0.3), and the top's timing views against flat timing (up to 0.34 ns, run 014).
