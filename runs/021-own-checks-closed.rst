Run 021: the own checks that release 1.2 left failing
======================================================

Release 1.2 (run 020) gave SIGNOFF PASS at both levels, but three own checks failed on its layouts:
flat timing (hold 12 ps short at the fast corner on 26 beat registers), the timing correlation (one
endpoint that sign-off does not time) and the top's timing views (slow input arcs up to 0.131 ns off).
This run found the cause of each on the release 1.2 layout, rebuilt from a clean build folder with 8
threads, and mended them in commits 373bcda to a83e320. The figures below come from that build: the
flow's own reports, ``signoff run ... --only slack,electrical`` of each level, and the own checks. The
release built from the result is release 1.3 (run 022).

Every make call rebuilt half the layout
---------------------------------------

Each ``make layout`` on a finished build ran the lane's slow hold check again, then its hold ECO, the
lane's views and the whole top (3 minutes 41 seconds and 4 minutes 12 seconds in two tries), and
produced the same DEFs byte for byte. ``make -d`` gave the reason as "unknown reasons": the stage stamps
were found through the pattern rule ``build/flow/%.sum: FORCE`` alone, so make took them for
intermediate files, and for the second target that shares a stamp (``11_hold_slow.txt`` after
``11_hold_fast.txt``) it looked through the stamp to its ``FORCE`` and found that missing. A small
makefile with the same shape repeats it, with ``.SECONDARY`` and with ``.NOTINTERMEDIATE`` alike. The
stamps are now named outright as targets, and a second ``make layout`` takes 1.5 s and runs nothing
(commit 373bcda).

Flat timing
-----------

The flat check times the top with every lane as its own routed netlist. It ran the top's constraints in
that session, whose helper places each port budget at the mean clock arrival of the registers it finds.
In a flat session it finds the lanes' registers too: the reference became a register inside
``u_lane0`` (arrival 0.746 ns at the fast corner against 0.897 ns for the top's own beat registers), so
the input budgets stood 0.15 ns earlier than sign-off and the hand-off place them, and hold into
``u_distributor.beat_data`` missed by 12 ps.

The check now reads the top's constraints resolved for each mode by the same recipe as the hand-off's
(``scripts/handoff_sdc.tcl``, in a session with the lanes as their views), with every budget referred to
the register of the top that sits nearest the mean. The first run with them read setup 2.2 ns short
inside the lanes: the check read the parasitics before the constraints and again after them, and a
lane's file read a second time adds to the wires it gave the first time (an ``sg13g2_inv_1`` inside
``u_lane0`` at 0.564 ns instead of 0.341 ns). With the old constraints the helper's timing update in
between had hidden this. The parasitics are now read once, after the constraints (commit 44e77b3).

On the release 1.2 layout the check then passes in every mode at both corners: setup +0.103 ns and hold
+0.056 ns, sign-off's own figures, with every driver fully annotated. ``check-flat-timing-case`` still
refuses its bad input (setup -1.137 ns and hold -0.235 ns with the added uncertainty, and the two cut
nets as partly annotated drivers), and ``check-skew`` passes (lanes' means within 0.262 ns of the top's
at slow).

Timing views
------------

The top's views were written with the constraints' driving cell on every input. Leaving it out where
the views are written, as the lane's constraints already did, changed no figure of the view check
(commit dbad0df). The cause lay in the layout. On ``in_data[72]``, the worst arc:

.. list-table::
   :header-rows: 1

   * - side
     - load on the pin
     - driving cell delay
     - setup at the pin, slow
   * - view
     - 0.403 pF as a pin capacitance
     - 0.479 ns
     - 0.357 ns
   * - flat
     - 0.403 pF as the extracted wire to ``rebuffer932``, 731 um inside
     - 0.677 ns
     - 0.227 ns

The timing-driven placement had buffered the long beat nets on its own before the stitching stage's
``buffer_ports``, with the first buffer far from the pin, and ``buffer_ports`` left those nets alone. A
view can give a wire on a pin only as a capacitance, so its arcs could not follow the driver into it.
The stitching stage now gives every input but the clocks a buffer next to its pin and keeps the port
buffers from later repairs: 68 buffers placed, 128 kept (commit 5752ff4). The top's views then agree
with flat timing on all 1,490 arcs at each corner, worst 12 ps at slow (``reg_wdata[21]`` hold) and 7 ps
at fast, and sign-off read the top's setup at +0.283 ns (was +0.103) and hold at +0.033 ns (was +0.056;
the beat registers now sit behind a faster buffered wire).

Timing correlation
------------------

The correlation failed on the lanes' ``scan_en`` pins, which only the flow times: its own mode leaves
``scan_en`` free, and sign-off holds it in every mode. It also set the flow's own mode against the
worst of sign-off's func, capture and mbist, so the top's reset paths of capture (sign-off 0.945 ns)
stood against the flow's func figure (2.059 ns). The correlation now compares the flow's mode with
sign-off's func and mbist, a capture-mode report of the finished database with sign-off's capture, and
hold with func, mbist and shift; endpoints that only the flow times (the ``scan_en`` pins and the scan
flops' ``SCE`` pins) are listed and not compared, unless sign-off times them somewhere (commits 60e0e98
and c10c225).

The new capture table failed at the lane: 14 of 20 endpoints beyond tolerance, the flow reading
0.08 to 0.79 ns less slack than sign-off (``u_datapath.b_sum_r[29]``: 1.075 against 1.865 ns). The
router's report of that path in func gave 1.804 ns, the same cells with 20 to 40% more delay each in
capture; OpenROAD's timer on the same DEF, parasitics and constraints gave 1.804 ns in both modes. The
router times a gate's inputs that carry one signal as switching together by default, and with that off
it read 1.804 ns in capture too. Every layout stage now times the inputs one by one (commit 322f524).

Both levels were laid out again with both changes. Sign-off (``--only slack,electrical``): lane
+0.944 ns setup, +0.067 ns hold; top +0.291 ns and +0.030 ns. The correlation then passes at both levels:

.. list-table::
   :header-rows: 1

   * - table, 20 endpoints each
     - iqc_lane, flow minus sign-off
     - maribo_iqc, flow minus sign-off
   * - setup at slow, the flow's mode against func and mbist
     - \+0.012 to +0.023 ns (20 SCE pins listed, not compared)
     - \-0.189 to +0.009 ns (one lane ``scan_en`` pin listed)
   * - setup at slow, capture
     - \-0.105 to -0.007 ns
     - \-0.189 to +0.009 ns
   * - hold at fast
     - \-0.024 to +0.014 ns
     - \-0.025 to +0.012 ns

Flat timing on these layouts passes in every mode (setup +0.291 ns, hold +0.030 ns, shift setup
+1.890 ns), and so do ``check-skew`` and ``check-slew``.

Port registers at the band's ends (not kept)
--------------------------------------------

The specification's floorplan put the input register at the west end of the band by the ``in_`` pins
and the output register at the east end, where the placer spreads them along the band. One trial on the
layout above held the 258 registers that an ``in_`` pin loads straight or that drive an ``out_`` pin
straight in the rows beside their pins through global placement, and let detailed placement legalize
them. Sign-off (``--only slack,electrical``) read the top at +0.236 ns setup and +0.050 ns hold, but
the cells grew from 274,987 to 280,054 um2, nearly all repeaters on the 256 beat wires that now run
between the band's ends and the lanes inside the block, and ``check-layout-targets`` failed the top's
utilization at 56.02% against 56%. Run 016 had found the same with its hold padding. The trial was not
kept: the placer places both registers, and the buffer beside each input pin keeps the block's views
true. The specification's floorplan now says so.

Generated documents
-------------------

The test description and its flat scan order still gave release 1.1's layout (lanes at y = 249.48 um,
release 1.2's are at 257.04 um), and the lane budgets table release 1.1's slacks, so release 1.2 handed
them off out of date. They are generated again (commit a83e320), and ``make docs-current`` now
generates all three from the final layout and fails on any difference from the committed files; its
case changes one scan position in a copy and is refused (commit cf110e4).
