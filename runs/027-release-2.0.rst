Run 027: release 2.0, the 122.88 MHz grade, from a clean checkout
=================================================================

Release 2.0 is the 122.88 MHz grade of the block (8.138 ns), built to take release 1.5's place in the
chip: the same function, register map, ``ID`` and latency, the same die, outlines and pins, and the
same test protocol. Its changes came from the trial at 8.138 ns (run 025) and the search for room at
the top (run 026): the MBIST fail bits shown with done (design review T4, commit 6952a5e), a copy of
the top's MBIST write data flop for each 64x64 macro (T1, commit 50fe4bb), the top's pins placed from
release 1.5's routed DEF, its spare groups placed where they reach its cells, 14 of them, the routed
ECO mending setup by sizing alone, and the test-mode reset bound kept at 8.68 ns.

Every build below was made with 8 threads in a folder cloned from the repository, with a build folder
of its own that started empty.

The runs
--------

.. list-table::
   :header-rows: 1

   * - checkout
     - what ran
     - result
   * - A, commit eb0f7e3 (c5a9380 from the recorded figures on)
     - ``make layout`` (3 min 20 s); ``signoff run`` of each level with ``--record``; then, at c5a9380,
       ``make signoff`` (31 min 27 s) and ``signoff run --release`` of each level with its own ``--out``
     - SIGNOFF PASS at both levels, normal and release bars, and the recorded figures committed as
       c5a9380. ``make signoff`` ended ``signoff: 1 of 4 steps failed``: every netlist and own check
       passed, but the bad case of ``mutant-proofs-case`` could not be made, since its address fault no
       longer applied to the march sequencer after the write data copies of T1. Mended in a80665f,
       after which the case was refused on the same build. ``make netlist-sdf-cases`` at fast then
       found that the late-read case, a read at 8.0 ns, passed at fast: mended in d92db88 (below)
   * - B, commit a80665f
     - ``make layout`` (3 min 29 s), ``make signoff`` (32 min 20 s)
     - ``signoff: 0 of 4 steps failed``. The checkout was moved to d92db88 while the own checks of
       this ``make signoff`` were running (d92db88 changes none of the files they read); the release
       bars, the hand-off and the netlist runs with routed delays then ran on this build at d92db88
   * - B, commit d92db88
     - ``signoff run --release`` of each level (6 min 43 s and 7 min 51 s, side by side);
       ``make handoff`` (1 min 24 s) and the hand-off checks with their bad cases (4 min 34 s);
       ``make netlist-sdf`` and ``make netlist-sdf-cases`` at slow and at fast
     - SIGNOFF PASS at both levels with the release bars; hand-off written with ``commit.txt``
       naming d92db88 and no uncommitted change; every hand-off check and netlist run passes, every
       bad case refused
   * - C, commit d92db88
     - ``make layout``, ``make signoff``
     - ``signoff: 0 of 4 steps failed`` in 32 min 16 s after ``make layout`` (3 min 10 s): SIGNOFF
       PASS at both levels with the kit's extra DRC rules, netlist and own checks passing, every bad
       case refused. Its lines, own checks and figures are the same as checkout B's

The final DEFs and netlists of both levels are the same byte for byte in checkouts A, B and C. The GDS
files differ only in their time stamps: compared shape by shape, their contents are the same.

Sign-off
--------

``make signoff`` runs sign-off of the lane and then of the top with the kit's extra DRC rules, the
netlist checks and the own checks with their bad cases. ``--release`` leaves the extra rules out for a
design of over 10,000 cells (``note: the kit's extra rules were not run``), as in releases 1.4 and
1.5, so the extra rules were run by the normal bars alone: the lane's DRC took 370 s and the top's
807 s with them in checkout C.

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - iqc_lane
     - maribo_iqc
     - release 1.5
   * - verdict, normal and release bars
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - PASS at both (top as the ECO's configuration, 32 checks)
   * - ``period_ns`` (goal at most 8.138)
     - 8.138
     - 8.138
     - 8.68
   * - setup, slow corner
     - +0.310 ns
     - +0.188 ns
     - lane +0.432, top +0.119 ns
   * - hold, fast corner
     - +0.092 ns
     - +0.033 ns
     - lane +0.088, top +0.038 ns
   * - cell area, spares included
     - 201,447 um2 (55.9%)
     - 279,125 um2 (55.9%)
     - lane 200,840 (55.9%), top 278,421 um2 (55.8%)
   * - synthesized cells
     - 11,381
     - 11,887
     - 11,269 and 11,808
   * - wire
     - 850,695 um
     - 2,264,100 um
     - 851,760 and 2,201,430 um
   * - power at the workload, typical corner
     - 23.67 mW
     - 112.2 mW, the whole block
     - 22.46 and 106.8 mW
   * - MBIST cycles (sign-off's bench figure)
     - 10,278
     - 10,278
     - 10,283
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 18 of 20 (survivors 94 and 107, as in release 1.5)
     -
   * - coverage, lines and branches
     - 99.5%, 97.1%
     - 99.6%, 99.2%
     -
   * - static drop at the workload, of 1.20 V
     - 0.092%
     - 0.098%
     - 0.121% and 0.098% (release 1.4)

The top's worst setup path is the MBIST compare of the reference table,
``u_wide_tables.u_march.expected_captured`` to ``u_wide_tables.u_check_reference.fail``; release 1.5's,
the write data into the far macro, has gone with the copies of T1. Its worst hold path is the
register block's ``command_data[24]`` into the reference SRAM's ``A_DIN[56]``. The power rises by 5.0%
at 6.7% more clock; the macros' share, the lanes' included, is 95.0 mW of the 112.2.

Own checks
----------

All pass on checkouts B and C, with the same lines, and every bad case is refused
(``runs/excerpts/release-2.0-checks.txt``, from checkout C):

- Flat timing of the top with its four routed lanes: setup +0.188 ns at slow in func, capture and mbist,
  hold +0.033 ns at fast, shift setup +1.394 ns; fast setup +2.618 ns, slow hold +0.181 ns. Every net
  with a load annotated.
- Clock latency at slow: the top's registers at a mean of 1.904 ns, none farther than 0.087 ns from
  it; the lanes' means 0.238 to 0.271 ns before it (release 1.5: 0.202 to 0.282), none of their
  registers farther than 0.076 ns from its lane's mean; the lanes' clock pins at 0.601 to 0.634 ns,
  33 ps apart (63 ps in release 1.5). At fast the lanes' means are 0.079 to 0.108 ns before the top's.
- Transitions at most 1.78 ns in the lane and 1.84 ns at the top, slow corner, every mode.
- Layout targets: hold buffers 1.30% of cell area at both levels; utilization 55.9% at both; the lane's
  15 spare groups within 211.2 um of every cell and the top's 14 within 204.3 um (limit 215 um);
  channels 3.36 um; outline 2,978.40 by 1,840.86 um, 1.618:1.
- Pins: all 379 of the top's pins (377 signal pins and the two supplies) with the name, direction,
  use, layer, shape, place and order of release 1.5's routed DEF; no pin had to move.
- Drop under MBIST: lane 0.084% (VDD) and 0.052% (VSS), top 0.080% and 0.082%, of 1.20 V.
- Lane budgets, the mutant and product proofs, the timing correlation (0 endpoints beyond tolerance
  at either level) and the generated documents (test description and scan order equal to the final
  layout's).
- Netlist checks on the final netlists: reset, MBIST clean in 10,307 cycles to the done read-back and
  each of the 15 planted faults and the two last-word faults (lane 3's spur table at 511, the top's
  second capture table at 63) setting its own fail bit alone, scan shift and capture on all 16
  chains: 506 flops each except chains 12 and 13 with 507 and chain 15 with 91.

Hand-off
--------

``make handoff`` wrote every view into ``build/handoff``. The LEF of each level agrees with its GDS:
outline to 0.000 um, all 289 and 379 pins within 5 nm. The top's timing views agree with flat timing
on all 1,490 arcs of each corner, worst 16 ps at slow and 11 ps at fast. The flat hand-off netlist is
proven equal to the RTL. A fresh timing session from the hand-off files gives sign-off's slack to the
0.1 ps in every mode at both corners. Each bad case refused.

The view check notes that the kit's cells at the ends of the band's rows draw NWell 0.24 um and pSD
0.07 um past the top's left and right edges. Release 1.5's GDS, built from its tag in this session,
shows the same extents to the nanometre, so it is not new; the integration notes give it.

Netlist runs with routed delays
-------------------------------

``make netlist-sdf`` on sign-off's netlists with an SDF of each corner at 8.138 ns, then
``make netlist-sdf-cases``:

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - MBIST, clean, to the done read-back
     - 10,297 cycles, fail bits 0000
     - 10,307 cycles, fail bits 0000
   * - a stuck cell in each of the 15 tables, and in the last word read of lane 3's spur table and of
       the top's second capture table
     - each sets its own fail bit alone
     - each sets its own fail bit alone
   * - scan capture at speed, every macro output unknown
     - no unknown on all 16 chains
     - no unknown on all 16 chains
   * - timing-check violations
     - none failing: in each MBIST run 202, of which 137 fall while the nets settle in the first four
       cycles and 65 are on the first flops of the synchronizers, an accepted kind; 102 accepted in
       capture
     - none failing: 7 accepted in each MBIST run and 7 in capture
   * - bad cases: a late read, a scan input setup past the shift period, a datapath setup that only
       the capture cycle breaks
     - each refused
     - each refused

The late-read case first planted a read 8.0 ns after the macro's clock pin. At slow the wire, gates
and setup in front of the capture flop made it late for 8.138 ns, but at fast they are shorter and the
run passed, so the case was not refused there. It now plants 8.2 ns: refused at 8.138 ns and passing
with ``CORE_PERIOD=8.68`` at both corners, tried on checkout A's build.

What is open
------------

Nothing in ``signoff/pending``. The known weaknesses stand in the README; new with this release are
the top's small area margin (761 um2 to 56%), its 14 spare groups instead of 16, and the tester's
1 ns to drop ``scan_en`` before the at-speed capture edge. The sign-off lines are in
``runs/excerpts/release-2.0.txt`` and those of the own, hand-off and netlist checks in
``runs/excerpts/release-2.0-checks.txt``.
