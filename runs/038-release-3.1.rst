Run 038: the reset against table accesses, both products
========================================================

A sweep of ``rst_n`` across a register-port write to lane 1's B table, in 2 ns steps, showed a lane
table write lost after its acknowledge in both products, and the same registers showed that the
reset's asynchronous assertion reached the SRAM pins at any point of the cycle (design review E1 and
E2 of release 3.1). This run records the mend, the tests that fail before it, the layouts of both
products built again from the changed netlists, and their sign-off. Every layout was made by ``make
layout`` with 6 to 8 threads, two side by side; every sign-off by ``make signoff SIGNOFF_FLAGS=--record``
with 6 or 7 threads, one product beside the other.

The failure before the mend
---------------------------

The bench's resets run now sweeps ``rst_n`` in 1 ns steps from the request to 180 ns after it, 181
points, across a lane table write (lane 1 B word 77) and across a reference list write (the high half
of row 5), each held 3 cycles, and reads every word back; a log of the SRAM models' writes must hold
the one write and no other. The SRAM models also flag any change of an enable, address or data pin
away from their clock edge. Run against release 3.0's RTL (17a3432), the same bench fails:

.. list-table::
   :header-rows: 1

   * - run on release 3.0's RTL
     - base product
     - 4K
   * - lane write sweep: executed before the reset, after it, lost
     - 115, 48, **18** (from 48 to 65 ns after the request)
     - 99, 67, **15**
   * - reference row sweep
     - 132, 49, 0
     - 119, 62, 0
   * - SRAM pin moves between edges flagged by the models (resets, mbist and frame_errors runs)
     - 5,292 in the resets run, 45 and 18 in the others
     - 5,270, 45 and 18

The first flags are the reference macro's ``A_ADDR`` and ``A_DIN``, then every lane macro's ``B_WEN``
and ``B_REN``, ``A_MEN`` and the swept write's ``B_MEN``. A lost write reads, for example::

    ERROR at cycle 20037 (163063300): lane write cut by rst_n at 48 ns: word fd3703c3, window 010d3fe7,
    old fd3703c3 and 010d3fe7, new fa3c7931

The mend, and what the runs showed on the way
---------------------------------------------

The first mend (5d18718) took the reset off the arbiter's access register and the lane's table port
registers, and sampled ``rst_n`` in every stage of the reset chain, so that the core entered reset on
the third edge after the fall. Its layout stopped at the 4K top's global placement on one unconstrained
endpoint, ``u_reset_sync.stage[0]/D``, fed from an input without a clock: the chain now clears its
first stage at once and samples the assertion from the second on (2679d45), so ``rst_n`` still reaches
only clear pins and the core enters reset on the second edge.

Flat timing with the timer's clear arcs switched on then showed what the synchronous assertion alone
leaves: the reset trees are built for their recovery checks, and the top's reaches ``u_engine.phase``
7.1 ns after the clock, so the capture macro's ``A_MEN`` moved 3.8 ns after the next edge's setup
time, and paths into registers without reset ended up to 4.5 ns late. The reset level itself now gates
what must not follow the clears (2aca877): the 64x64 macros' enables, new accesses in the arbiter, the
register block's acknowledge and its snoop of reference rows. A first gate on the lanes' port A enable
took ``rst_n`` from deep in the lane's reset tree, and the 4K's flat timing failed shift and capture
by 0.437 ns on it (the test bypass, 4.24 ns to the lane pin and 8.62 ns to the enable against the
tester's 8.68 ns wait less the macro's 0.49 ns setup); the enable is now a register without reset
that loads ``bin_valid`` gated by ``rst_n`` (56816eb).

.. list-table::
   :header-rows: 1

   * - flat timing, reset lines (func, slow)
     - ungated (08f21ad)
     - released
   * - setup from the reset registers to the SRAM enables
     - **no path**
     - base +2.607 ns, 4K +3.561 ns
   * - hold through the clears to the SRAM pins
     - +1.666 ns
     - base +2.230 ns, 4K +1.678 ns
   * - setup through the clears to the SRAM pins, reported only
     - -3.772 ns (capture macro ``A_MEN``)
     - base -3.065 ns (the reference macro's ``A_WEN``), 4K -1.652 ns (a capture macro's ``A_ADDR``), each with its enable held low

Three layout problems came with the new netlists:

- The base lane's global route stopped with congestion: 200 nets cross the corridor beside the A and
  B macros, the router counted 165 tracks there with Metal2 taken down to half as in the cell rows,
  and it sent one branch of ``table_wdata[6]`` over the macros on 62 gcell edges of no capacity. The
  corridor holds no rows, so its Metal2 now gets Metal4's adjustment by region (f129654): 100 edges
  over the adjusted capacity by 144 tracks, all with free tracks (release 2.1: 1,034 by 3,249).
- The 4K lane's ``B_DIN[26]`` of the B and spur macros read 0.745 ns of slew at slow against the
  pins' 0.595 ns: the slew ECO put its buffer halfway along a net that crosses the stack, where no row
  is, and the placer moved it 355 um. A buffer for loads that are all SRAM pins now goes beside their
  pins (52a5208).
- The base top's clock check failed with the lanes' means 0.29 to 0.34 ns before the top's. The base
  top now buffers its lane clock pins as the 4K top does (56816eb, 1cacdf2 with the released lane's
  1.15 ns inside latency).

The base lane's area and spare reach
------------------------------------

Release 2.1's lane stood at 56.0% with 456 um2 to spare. Each layout of the changed netlist moved its
area and the spare reach of its latest cells either way, and none met both:

.. list-table::
   :header-rows: 1

   * - base lane layout
     - cells, utilization (at most 202,241 um2, 56%)
     - spare reach (at most 215 um)
     - the flow's setup at slow
   * - release 2.1 (run 030)
     - 201,785 um2, 56.0%
     - 211.6 um
     - as signed off, +0.224 ns
   * - gate on port A's enable (2aca877)
     - 204,060 um2, 56.2%
     - 199.1 um
     - +0.20 ns
   * - A: that netlist with the repairs spending setup slack beyond the margin on area
     - 202,066 um2, 56.0%
     - 235.7 um (``rebuffer2235``)
     - -0.04 ns
   * - B: a higher area price (2.4 for 1.2) in the repairs from the capture stage on
     - 204,060 um2, the same layout
     - 199.1 um
     - +0.20 ns
   * - C: A with the layout stages' setup margin at 0.15 ns
     - 202,111 um2, 56.0%
     - 266.9 um (``rebuffer2005``)
     - +0.12 ns
   * - port A's enable register (56816eb), released
     - 202,950 um2, 56.1%
     - 221.6 um (``_17446_``)
     - +0.18 ns; sign-off +0.272 ns
   * - D: the released netlist with C's settings, and each band's spare spots kept on the even grid
       where that reaches the spares stage's cells nearer
     - 202,269 um2, 56.0%, 28 um2 over
     - 251.9 um (``rebuffer2140``)
     - +0.16 ns

Against release 2.1's lane the difference grows after the spares stage: the area is within 330 um2 at
global route, and the routed repair's recovery then gave back 798 um2 where release 2.1's gave 2,767,
since its first step stopped with the worst datapath paths (``u_datapath.ai_xi``) 0.29 ns over the
margin; the hold buffers on the SRAM inputs take 2,012 um2 (1,390). Spending slack on area everywhere
(A, C, D) met the area but left late repair buffers far from every spare group, as the spots are
placed before them. The released lane keeps the netlist's own layout, and its utilization, spare reach
and corridor stand in ``signoff/pending``. At the base top, the lane clock buffers' layout moved a
repair inverter to the south edge 148 um from the west end, 227.8 um from the nearest of the 16
groups, which in one row over the 2,978 um band reach its corners only from about 218 um; it stands in
``signoff/pending`` too.

Sign-off
--------

Each product was built again in a clone of the repository at aae8169, with a build folder of its own
that started empty, by ``make signoff`` with 4 threads, the two side by side. The final DEFs of all
four levels equal those of the main work folder byte for byte. Every level gives SIGNOFF PASS with the
kit's extra DRC rules and its ``record`` check passing against the figures recorded in aae8169.

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_lane``
     - ``maribo_iqc``
     - ``iqc_lane_4k``
     - ``maribo_iqc_4k``
   * - verdict
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - setup at slow (func; shift)
     - \+0.272 ns; +2.833 ns
     - \+0.112 ns; +2.343 ns
     - \+0.216 ns; +2.834 ns
     - \+0.413 ns; +1.867 ns
   * - hold at fast
     - \+0.033 ns
     - \+0.031 ns
     - \+0.028 ns
     - \+0.041 ns
   * - cells
     - 202,950 um2, 56.1%
     - 264,246 um2, 54.0%
     - 207,388 um2, 57.3%
     - 272,655 um2, 45.9%
   * - power, workload (typical)
     - 19.95 mW
     - 91.14 mW, the block
     - 26.53 mW
     - 118.75 mW, the block
   * - drop, workload
     - 0.060%
     - 0.066%
     - 0.084%
     - 0.092%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.5%, 97.2%
     - 99.6%, 99.1%
     - 99.5%, 97.5%
     - 99.5%, 98.6%
   * - synthesized cells
     - 11,364
     - 9,893
     - 11,512
     - 9,922
   * - the bench in the simulator of sign-off, 12 runs
     - 11.7 s
     - 14.4 s
     - 20.6 s
     - 26.5 s

The base top's survivors are 0 (the engine's ``tone_sampled`` without reset), 96 and 109. 96 and 109
change only the BIST address pins while no BIST port is enabled, proven as 108 of the earlier draws
was (``make mutant-proofs``, 109 added). 0 gives one stray ``tone_captured`` after a reset that meets
``tone_sampled`` high, which loads the error registers before the next tone loads them again; no
test catches it, and its proof on the engine alone ended undecided after 555 s, so it stands in
``signoff/pending``. The lost reset of the capture's tone line, a survivor of the first draw with the
new bench (12), is now caught by the calibration update sweep, as is the 4K's MBIST clock gate held
open (19) by the BIST pin check.

Own, hand-off and netlist checks
--------------------------------

In the same clean checkouts, after ``make signoff``: ``make handoff`` and its checks with their cases,
``make netlist-sdf netlist-sdf-cases`` at slow and at fast, ``make power-windows power-windows-case``,
``make lane-power-delays`` with its three cases, and ``signoff run --release`` of each level with its
own ``--out``.

.. list-table::
   :header-rows: 1

   * - check
     - Maribo-IQC
     - Maribo-IQC 4K
   * - ``make signoff``'s own steps
     - 1 of 4 failed: the layout targets (the lane's utilization and spare reach, the top's spare
       reach) and the generated documents, whose base files were made again after aae8169 (591d3f9;
       ``make docs-current`` passes on them in the main work folder)
     - 0 of 4 failed
   * - flat timing, every mode at both corners
     - setup +0.132 ns (func, capture, mbist), +1.314 ns (shift); hold +0.032 ns
     - setup +0.216 ns (func, mbist), +0.243 ns (capture), +0.741 ns (shift); hold +0.042 ns
   * - flat timing's reset lines, slow (fast)
     - setup to the SRAM enables +2.607 ns; hold through the clears +2.230 ns (+0.817 ns)
     - +3.561 ns; +1.678 ns (+0.635 ns)
   * - clock latency, the lanes' means against the top's at slow
     - 0.002 to 0.015 ns after
     - 0.011 to 0.055 ns before
   * - transitions, slow
     - lane 1.69 ns, top 1.78 ns
     - lane 1.70 ns, top 1.80 ns
   * - hold buffers
     - lane 0.99%, top 1.38%
     - lane 0.93%, top 1.19%
   * - utilization
     - lane **56.1%** (at most 56%), top 54.0%
     - lane 57.3%, top's own 45.9%
   * - spare reach
     - lane **221.6 um**, top **227.8 um** (at most 215 um)
     - lane 196.0 um, top 204.7 um
   * - drop under MBIST
     - lane 0.083%, top 0.060%
     - lane 0.160%, top 0.125%
   * - MBIST on the final netlists, with routed delays
     - 10,307 cycles; 10,297 at slow and 10,307 at fast, each stuck cell setting its own fail bit
     - 10,300; 10,316 at both corners, the port faults included
   * - scan on the routed netlists
     - 16 chains of at most 507 flops, shift and capture pass, capture at speed with routed delays at
       both corners with no unknown
     - 16 chains of at most 515 flops, the same
   * - hand-off views
     - LEF pins within 5 nm, no layer past either die, Liberty within 18 ps (slow) and 13 ps (fast)
     - the same, Liberty within 22 ps and 16 ps
   * - hand-off netlist against the RTL
     - proven equal at both levels
     - proven equal at both levels
   * - hand-off timing session against sign-off
     - **FAIL**: func, capture and mbist 20.3 ps apart (20 ps allowed), shift 1.029 ns apart
     - **FAIL**: shift 1.126 ns apart, the other modes within 0.002 ns
   * - correlation of the flow with sign-off
     - 0 endpoints beyond the tolerance at either level
     - the same
   * - mutant proofs and tests, product proofs, lane budgets, pins
     - pass
     - pass, no mutant survivor
   * - every bad case of these checks
     - refused
     - refused

The hand-off timing check compares a session built from the hand-off files with the top's sign-off
figures. In shift, a lane's test-mode reset bypass is now the worst flat path of both products, and
the lane's timing views, written with ``test_mode`` at 0, have no arc for it, so sign-off at the top
never sees it; flat timing meets it. In the base's other modes the worst path, ``u_lane0/tbl_rdata[6]``
into the arbiter's ``return_b_word[6]``, reads +0.132 ns flat and +0.112 ns with the lane's view,
20.3 ps apart. Both stand in ``signoff/pending``.

Power
-----

Power by window at the typical corner, from sign-off's runs of the workload (``make power-windows``):

.. list-table::
   :header-rows: 1

   * - window, mW
     - Maribo-IQC: lane, the top's own cells, block
     - Maribo-IQC 4K: lane, the top's own cells, block
   * - frames, while beats stream
     - 32.261, 15.764, 144.808 (94.0% of release 2.0's 153.975)
     - 34.613, 15.173, 153.627
   * - between frames
     - 2.587, 5.126, 15.473
     - 2.604, 5.233, 15.648
   * - whole workload run
     - 19.951, 11.338, 91.142 (goal at most 101.0)
     - 26.525, 12.649, 118.749
   * - frames and rest weighted by length against the whole run
     - -0.65%, -0.25%, -0.55%
     - -0.33%, -0.09%, -0.27%

The run with routed delays for ``make lane-power-delays`` stopped on 51,364 pin moves that the SRAM
models' new zero-delay pin check flagged: with delays every pin moves some time after its edge. That
run now gives ``+routed_delays``, which turns the check off (2b99b68), and the macros' timing checks
on the SDF judge the pins as in the netlist runs.

Release bars and CI
-------------------

``signoff run --release`` of each level in the clean checkouts, each with its own ``--out``: SIGNOFF
PASS at all four levels (lane 30 checks, top 31). As before, ``--release`` leaves out the kit's extra
DRC rules for a design of over 10,000 cells, so those ran under the normal bars of ``make signoff``.

``.ci/run`` from a clean clone with an empty home folder at 91f8a9a, with 6 threads beside the
release runs: 5 steps passed, 0 failed, in 7 min 58 s (the bench of both products with the tops'
coverage and mutants 405 s, each product's lane through placement with its floorplan check and
equivalence 35 s and 34 s). The base's identity with release 2.1 is no longer a step. At 70efb9c,
alone on the machine but for the lane power runs, it passed again, 5 of 5 in 7 min 17 s.

Not run or not met
------------------

- The own checks listed in ``signoff/pending``: the base lane's utilization (56.1%), corridor (89%) and
  spare reach (221.6 um), the base top's spare reach (227.8 um), survivor 0 of the base top's draw,
  and the hand-off timing session in shift for both products and by 20.3 ps in the base's other modes.
- ``make lane-power-delays`` ran after the fix of 2b99b68 in the clean checkouts moved to 70efb9c
  (tb and Makefile only). The base passes with its three cases refused: the lane draws 25.349 mW with
  typical routed delays against 19.933 mW without (+5.416 mW), the runs 57,507 ns each. The 4K's run was
  still going when this record was written; the 4K's row in the README keeps release 3.0's figures.
- ``make docs-current`` in the base's clean checkout at 70efb9c passes (the documents regenerated in
  591d3f9).
- A case of the own equivalence proofs with one reset value changed (design review E9).
- ``make base-identity`` and release 2.1's bench: release 3.1 changes the base's netlists by design,
  and release 2.1's bench fails its resets run on the beats that leave before the core enters reset.
- No test cuts an MBIST run with ``rst_n`` at every cycle; the one cut of the mbist run and the full
  run after it stand for that case (design review E8).
