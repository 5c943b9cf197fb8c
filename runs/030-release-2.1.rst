Run 030: release 2.1, power and area recovery on the 122.88 MHz grade, from a clean checkout
===========================================================================================

Release 2.1 is release 2.0 (run 027) with clock gates at both levels, from the trial of run 029, and
two changes to the flow made during its closure: the routed extraction takes the technology LEF's
cut resistances, as sign-off's does, and the slew ECO also takes pins over their own limit. It keeps
release 2.0's function, register map, ``ID`` (0x4951020E), latency of 11 cycles, MBIST run, dies,
outlines, pins and test protocol. Every figure of release 2.0 below is from runs 027 and 028, measured
the same way.

Every build below was made with 8 threads, or 4 where two ran side by side, in a folder cloned from
the repository with a build folder of its own that started empty.

The runs
--------

.. list-table::
   :header-rows: 1

   * - checkout
     - what ran
     - result
   * - A, commit adcdaa3
     - ``make layout`` (3 min 22 s), ``make signoff`` (33 min 48 s), ``make power-windows``,
       ``make netlist-sdf`` and its cases at slow
     - SIGNOFF PASS at both levels; ``signoff: 1 of 4 steps failed``, the own checks: the timing
       correlation missed on three of the top's ``scan_out`` hold endpoints by 2 ps beyond its 50 ps
       (flow 0.071 ns, sign-off 0.123 ns), and the generated documents were release 2.0's. The cause
       and its mending are below
   * - main, from c466974 to f7c8eb9
     - ``make layout`` and ``signoff run --only`` parasitics, corners, slack, electrical, clocks,
       power, placement and routing of each level, the layout targets and the timing correlation, after
       each flow change
     - with the LEF's cut resistances the top failed the slew limit on one 64x64 macro input; with the
       slew ECO taking pins over their own limit both levels passed, and the correlation passed
   * - B, commit bb39bf8
     - ``make layout`` (2 min 32 s), ``make signoff`` (26 min 29 s), ``signoff run --record`` of each
       level with its own ``--out``, ``make handoff``, ``make power-windows``, ``make pictures``
     - SIGNOFF PASS at the lane; the top passed every check but ``record``, whose figures were those
       of the trial's layout 4 (wire 2,044,650 um against 2,187,840 um recorded, beyond 2%).
       ``signoff: 1 of 4 steps failed``, every netlist and own check passing. The recorded figures of
       both levels were committed as 4c7d405. ``make lane-power-delays`` stopped: see below
   * - B, commit 4c7d405
     - ``make signoff`` (30 min 6 s), ``signoff run --release`` of each level with its own ``--out``,
       ``make handoff`` and the hand-off checks with their cases, ``make netlist-sdf`` and
       ``make netlist-sdf-cases`` at slow and at fast, ``make power-windows`` and its case,
       ``make lane-power-delays`` and its cases
     - ``signoff: 0 of 4 steps failed``: SIGNOFF PASS at both levels with the kit's extra DRC rules,
       every netlist and own check passing and every bad case refused. ``--release``: SIGNOFF PASS at
       both levels (7 min 8 s and 10 min 13 s, side by side). Hand-off written with ``commit.txt``
       naming 4c7d405 and no uncommitted change; every hand-off check and netlist run passes, every
       bad case refused

The final DEFs and netlists of both levels are the same byte for byte in checkout B and in main at
f7c8eb9, where they were first made. Commits after bb39bf8 change the recorded figures, the Makefile's
names for the lane's routed power run and the documents, none of which a layout stage reads.

Closure: the flow against sign-off
----------------------------------

Checkout A's layouts were those of run 029's layout 7 and passed sign-off at both levels, but the
timing correlation missed. The flow's hold slack at ``scan_out[12]`` was 52 ps under sign-off's.
Traced path by path on both sides, the flow's launch clock to the chain's last flop was 41 ps
early, most of it on one stage of the top's tree, ``clkbuf_2_3__f_clk`` (0.081 ns in the flow, 0.119
ns at sign-off). Reporting one corner in a session, as sign-off does, moved the port budgets' register
and made the difference larger (74 ps), so that was not the cause, and it was not kept.

The cause was the extraction. The platform's RC settings, which the flow reads for its placement
estimates, write a tenth of the technology LEF's cut resistances into the database (Via1 to Via4
2 ohm against 20, TopVia1 0.4 against 4, TopVia2 0.22 against 2.2), and the flow's extraction of the
routed design then read those. Sign-off sets the LEF's values before it extracts. The top's clock and
scan nets climb through many cuts, so the flow timed them faster. The flow now sets the LEF's cut
resistances around each extraction of a routed design (c466974): in the routed repairs, the hold check
and the reports.

With it, the top's routed ECO and hold ECO saw the real wires. The top came out at 266,722 um2
instead of 267,080 um2, sign-off's setup and hold at the top rose from +0.137 and +0.033 ns to +0.226
and +0.053 ns, and the lane moved by 78 um2 to 201,785 um2 (56.0%, 456 um2 under the limit). One
64x64 macro input, ``u_wide_tables.u_capture1.u_macro/A_DIN[14]``, then stood at 0.933 ns of slew at
slow against its own limit of 0.595 ns: a hold buffer placed 200 um from the pin drove it. The slew
ECO listed only nets over 1.8 ns; it now also takes every pin that the slow corner's timing reports
over its own limit (81c07da), and put one ``sg13g2_buf_4`` halfway on that net. Both levels then
passed sign-off's electrical check, and the top's hold endpoints lie within -0.033 to -0.011 ns of
sign-off's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure, sign-off
     - iqc_lane
     - maribo_iqc
     - release 2.0
   * - verdict, normal and release bars
     - SIGNOFF PASS, 30 checks, at both
     - SIGNOFF PASS, 31 checks, at both
     - SIGNOFF PASS at both
   * - ``period_ns`` (goal at most 8.138)
     - 8.138
     - 8.138
     - 8.138
   * - setup, slow corner
     - \+0.224 ns
     - \+0.226 ns
     - lane +0.310, top +0.188 ns
   * - hold, fast corner
     - \+0.034 ns
     - \+0.053 ns
     - lane +0.092, top +0.033 ns
   * - cell area, spares included
     - 201,785 um2 (56.0%)
     - 266,722 um2 (54.3%)
     - lane 201,447 (55.9%), top 279,125 um2 (55.9%)
   * - synthesized cells
     - 11,357
     - 9,913
     - 11,381 and 11,887
   * - wire
     - 881,064 um
     - 2,044,650 um
     - 850,695 and 2,264,100 um
   * - power at the workload, typical corner
     - 20.10 mW
     - 91.54 mW, the whole block (goal ``power_mw`` at most 101.0)
     - 23.67 and 112.2 mW
   * - MBIST cycles (sign-off's bench figure)
     - 10,278
     - 10,278
     - 10,278
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 17 of 20 (survivors 96, 105 and 108)
     - lane 30 and 20, top 30 and 18 of 20
   * - coverage, lines and branches
     - 99.5%, 97.3%
     - 99.6%, 99.1%
     - lane 99.5% and 97.1%, top 99.6% and 99.2%
   * - static drop at the workload, of 1.20 V
     - 0.067% (VDD), 0.058% (VSS)
     - 0.068%, 0.068%
     - 0.092% and 0.098%
   * - DRC with the kit's extra rules
     - clean, 424 s
     - clean, 713 s
     - clean

Figures from the runs with ``--record`` of checkout B (``runs/signoff.csv``, commit 4c7d405). The
lane's two uncovered lines and branches are those of release 2.0; the top's third line is a register
address case that the bench never reads back (``rtl/iqc_registers.sv``, lines 181 and 182).

The top's mutant survivors are the same as in the trial's draw: 96 and 108 are the changes that
releases 1.x and 2.0 carried as 94 and 107 in other lanes, and ``make mutant-proofs`` proves 96 equal
on ``iqc_lane_north`` and 108 equal on ``iqc_lane_bist_used``; 105, on the tone matcher's early entry
gate, has an effect that the locked bench does not see, and ``make mutant-tests`` catches it with a
directed test of the matcher (run 029).

Power
-----

``make power-windows`` on checkout B (typical corner, mW; release 2.0 from run 028):

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - frames
     - rest
   * - lane, each of four: release 2.0
     - 23.666
     - 33.295
     - 11.147
   * - lane, release 2.1
     - 20.103
     - 32.425
     - 2.722
   * - top's own cells: release 2.0
     - 17.501
     - 20.794
     - 13.900
   * - top's own cells, release 2.1
     - 11.127
     - 15.493
     - 4.998
   * - 64x64 macros, both releases
     - 0.379
     - 0.549
     - 0.14
   * - block: release 2.0
     - 112.165
     - 153.975
     - 58.490
   * - block, release 2.1
     - 91.538 (81.6%)
     - 145.193 (94.3%)
     - 15.884 (27.2%)

The frames run from 10,713.677 to 44,136.443 ns at the top (4,107 cycles, 58.1% of the run) and from
10,729.953 to 44,128.305 ns at the lane, as in release 2.0, since the register transfers have the same
length. The frames and the rest weighted by their lengths give the whole run within 1% at each level:
lane -0.649%, the top's own cells -0.263%, the block -0.547%. Release 2.0 missed by 1.45% at the
lane and 1.62% for the block (run 028), all of it in the flops' internal power, which sign-off takes
from each window's mean signal states; with the idle flops gated that part has shrunk.

The whole run's saving is 20.63 mW. Weighted by length, the frames give 8.78 x 0.581 = 5.10 mW of it
and the rest 42.61 x 0.419 = 17.84 mW: about 78% of the saving comes from cycles without beats. The
two parts add up to 22.95 mW, 2.32 mW more than the saving measured on the whole run, which is release
2.0's miss of the 1% check.

By class (mW; the top's columns include the lanes in macro and give the top's own cells otherwise):

.. list-table::
   :header-rows: 1

   * - class
     - lane whole, 2.0 / 2.1
     - lane frames, 2.0 / 2.1
     - top whole, 2.0 / 2.1
     - top frames, 2.0 / 2.1
   * - clock
     - 2.644 / 1.942
     - 2.644 / 2.572
     - 4.020 / 2.758
     - 4.135 / 3.211
   * - sequential
     - 8.612 / 6.160
     - 10.284 / 9.433
     - 10.993 / 5.852
     - 12.781 / 8.315
   * - combinational
     - 4.375 / 3.983
     - 6.780 / 6.852
     - 2.109 / 2.138
     - 3.330 / 3.418
   * - macro
     - 8.036 / 8.017
     - 13.587 / 13.567
     - 95.043 / 80.790
     - 133.730 / 130.249
   * - internal
     - 18.499 / 15.586
     - 26.029 / 25.049
     - 12.223 / 6.753
     - 13.766 / 9.003
   * - switching
     - 5.164 / 4.513
     - 7.263 / 7.372
     - 5.275 / 4.370
     - 7.025 / 6.487
   * - leakage
     - 0.003 / 0.003
     - 0.004 / 0.004
     - 0.004 / 0.003
     - 0.004 / 0.004

By unit, while beats stream the lane's datapath draws what it did (12.93 mW against 12.89), since
its gate is open whenever a beat is in flight; the lane saves 0.87 mW in its table words' capture,
its own registers and its tree. The top saves 5.30 mW of its own: the register block, arbiter,
capture and engine banks stop between their loads (``u_capture`` 1.53 to 0.26 mW, ``u_table_arbiter``
1.52 to 0.26, ``u_registers`` 0.88 to 0.09, ``u_engine`` 1.25 to 0.74), and its clock tree falls from
4.13 to 3.08 mW. Between frames the lane falls from 11.15 to 2.72 mW, of which 1.07 mW is its clock
tree and 0.32 mW its macros. The full breakdown is in ``build/checks/power/summary.txt``;
its tables are in ``runs/excerpts/release-2.1-checks.txt``.

The lane with routed delays (design review U5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-power-delays`` on checkout B: release 2.1's lane draws 25.289 mW with the typical
corner's routed delays and 20.037 mW without (sign-off 20.103 mW), so glitches add 5.252 mW, 20.8% of
the total with delays. Release 2.0's lane drew 28.646 and 23.563 mW (run 028): with delays the lane
falls by 3.36 mW, about as much as without (3.53 mW). No register was removed, so U5's condition does
not arise; the gates move no logic. The case with RTL names only (10.7% of the nets annotated) and the
case with an SDF that applies no delay were refused.

The target ``make lane-power-delays`` first stopped on checkout B: the Makefile's ``power_run`` and
``POWER_BUILD`` of that target had the same names as those of ``make power-windows``, merged after
it, whose later definitions took their place, so the lane's power went to sign-off's power check and
failed. Renamed in b9cc101; the simulations were not made again.

Area and spares
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - top utilization, spares counted
     - 55.90% (279,125 um2)
     - 54.3% (266,722 um2), 12,403 um2 less
   * - top spare groups, farthest cell
     - 14, 204.3 um
     - 16, 202.0 um
   * - top hold buffers
     - 1.30%
     - 1.55% (4,140 um2)
   * - lane utilization
     - 55.9% (201,447 um2)
     - 56.0% (201,785 um2), 456 um2 under the limit
   * - lane spare groups, farthest cell
     - 15, 211.2 um
     - 15, 211.6 um
   * - lane hold buffers
     - 1.30%
     - 0.69% (1,399 um2)

Every top layout made on the way to release 2.1 (run 029's layouts 1 to 7 and this run's two) stayed
at or under 55.65% with release 2.1's netlists (design review K1). The top's 64x64 macro inputs
(design review U4), from sign-off's database and extraction in func mode by
``scripts/macro_input_hold.tcl``: ``A_DIN`` hold +0.079 ns at fast and +0.250 ns at slow (release 2.0:
+0.033 and +0.181), ``A_ADDR`` +0.126 and +0.425 ns, with 90 delay cells of 1,392 um2 in front of
``A_DIN`` (release 2.0: 77 cells, 1,201 um2). No room was counted from them.

Own checks
----------

All pass on checkout B at 4c7d405, and every bad case is refused
(``runs/excerpts/release-2.1-checks.txt``):

- Flat timing of the top with its four routed lanes: setup +0.224 ns at slow in func, capture and
  mbist, hold +0.034 ns at fast, shift setup +0.565 ns; fast setup +2.563 ns, slow hold +0.155 ns.
  Every net with a load annotated.
- Clock latency at slow: the top's registers at a mean of 2.075 ns, none farther than 0.200 ns from
  it; the lanes' means 0.160 to 0.192 ns before it (release 2.0: 0.238 to 0.271 ns), none of their
  registers farther than 0.091 ns from its lane's mean; ``reg_clk``'s 91 registers within 0.040 ns of
  theirs. At fast the lanes' means are 0.026 to 0.060 ns before the top's. The gates on both sides
  added a level alike, as the plan asked.
- Transitions at most 1.70 ns in the lane and 1.76 ns at the top, slow corner, every mode.
- Layout targets as in the table above; channels 3.36 um; outline 2,978.40 by 1,840.86 um, 1.618:1.
- Pins: all 379 of the top's pins as in release 1.5's routed DEF.
- Drop under MBIST: lane 0.083% (VDD) and 0.056% (VSS), top 0.060% and 0.061%, of 1.20 V.
- Lane budgets, the mutant proofs (96 equal on ``iqc_lane_north``, 108 equal on
  ``iqc_lane_bist_used``) and tests (105 caught), the product proofs, the timing correlation (0
  endpoints beyond tolerance at either level) and the generated documents (equal to the final
  layout's, committed from this layout as 36ec898).
- Netlist checks on the final netlists: reset, MBIST clean in 10,307 cycles to the done read-back and
  each of the 15 planted faults and the two last-word faults setting its own fail bit alone, scan
  shift and capture on all 16 chains: 506 flops each except chains 12 and 13 with 507 and chain 15
  with 91.
- ``make sim-cases``: each broken copy fails the bench, the A table word's gate shut through an MBIST
  run among them (design review U3).

Hand-off
--------

``make handoff`` wrote every view into ``build/handoff``. The LEF of each level agrees with its GDS:
outline to 0.000 um, all 289 and 379 pins within 5 nm, and no drawn layer past the die at either
level: 0 of 34 layers in the lane and 0 of 40 at the top (design review K2; release 2.0's top had
NWell 0.24 um and pSD 0.07 um past its west and east edges). The top's timing views agree with flat
timing on all 1,490 arcs of each corner, worst 18 ps at slow and 13 ps at fast (release 2.0: 16 and
11 ps). The flat hand-off netlist is proven equal to the RTL, and a fresh timing session from the
hand-off files gives sign-off's slack to within 0.02 ns in every mode at both corners. Each bad case
refused, the top's GDS with an NWell box 0.24 um past the west edge among them.

The timing views against release 2.0's, compared arc by arc by ``scripts/compare_views.py`` with
release 2.0's views made in a clean checkout of d92db88 (``make layout``, ``signoff run --only
parasitics`` of each level, and the top's view of each corner, one corner a session): the same 377
pins and 1,152 arcs. At the smallest slew and load, and at slow: clock to output of ``out_valid``
2.12 to 2.72 ns, ``out_data`` 2.52 to 2.87 ns, ``reg_rdata`` 1.44 to 2.03 ns, ``reg_ack`` 1.32 to
1.82 ns; setup of ``in_data`` 1.01 to 1.31 ns, ``in_valid`` 0.46 to 0.78 ns; ``reg_clk``'s insertion
0.61 to 1.03 ns. At fast, hold of ``in_data`` 0.57 to 0.60 ns, ``in_valid`` 0.50 to 0.39 ns. The clock
gates add a level to each tree, so the block's registers are clocked later, and each figure stays
within the port budgets of *Maribo-IQC interface*.

Netlist runs with routed delays
-------------------------------

``make netlist-sdf`` and ``make netlist-sdf-cases`` on checkout B's sign-off netlists with an SDF of
each corner at 8.138 ns (design review U3):

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - MBIST, clean, to the done read-back
     - 10,307 cycles, fail bits 0000
     - 10,307 cycles, fail bits 0000
   * - a stuck cell in each of the 15 tables, and in the last word read of lane 3's spur table and of
       the top's second capture table
     - each sets its own fail bit alone
     - each sets its own fail bit alone
   * - scan capture at speed, every macro output unknown
     - no unknown on all 16 chains
     - no unknown on all 16 chains
   * - timing-check violations
     - none failing: 127 in each MBIST run, 72 of them accepted kinds and 55 while the nets settle
       in the first four cycles
     - none failing: 9 accepted in each MBIST run
   * - bad cases: a late read, a scan input setup past the shift period, a datapath setup that only
       the capture cycle breaks
     - each refused
     - each refused

The gated table word capture flops stay open through the MBIST run, so every planted fault reaches
its comparator with routed delays at both corners.

What is open
------------

Nothing in ``signoff/pending`` at the time of this run. The own checks named above are those that
``make signoff`` and ``make handoff`` run; the floorplan check of the placed lane, which ``make ci``'s
flow step runs, was not run here, and on these layouts it fails its corridor item: 199 nets cross
beside the lane's A and B macros on 232 tracks (86%, at most 80%; release 2.0: 173 nets, 75%). CI
found it after this run, and it was listed in ``signoff/pending`` as ``floorplan:corridor``. Its
cause and the attempts to mend it are in run 031. The known weaknesses stand in the README; new with
this release are the lane's 456 um2 of room, the one gate for the lane's whole beat pipeline, and the timing views that the chip
must take again. The sign-off lines are in ``runs/excerpts/release-2.1.txt`` and those of the own,
power, hand-off and netlist checks in ``runs/excerpts/release-2.1-checks.txt``.
