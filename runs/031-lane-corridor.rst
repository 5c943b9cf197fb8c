Run 031: the lane's corridor at placement, release 2.1
=====================================================

The floorplan check of the placed lane, which ``make ci`` runs and ``make signoff`` does not, fails its
corridor item on release 2.1's lane (run 030): 199 nets cross beside the A and B macros on 232 tracks
of Metal2 and Metal4, 86% against the bound of 80% (release 2.0: 173 nets, 75%). The routed lane has no
overflow and passes sign-off. This run finds the cause and tries to bring the corridor under its bound
while the lane keeps its other targets. It does not succeed, and the item stays in ``signoff/pending``.

Every layout below was made with 8 threads in a clone of main with a build folder of its own, from
``make layout`` or ``make build/flow/iqc_lane/final.def``. The utilization, hold buffers and spare reach
are the layout check's (``scripts/check_layout_targets.tcl``) on the final DEF, the corridor the
floorplan check's on the placed DEF, the slack ``signoff run --only slack,electrical`` of each level
with its own ``--out``. The lane's limit of 56% leaves 202,241 um2 for cells beside its 451,950 um2 of
macros in a core of 1,168,198 um2. Release 2.1's lane has 201,785 um2 of cells, 456 um2 under it.

The cause
---------

Each net that crosses was traced back through buffers and inverters to the register or gate that
drives it, on release 2.0's placed lane (built from d92db88) and on release 2.1's. The two differ in
the table read-back:

.. list-table::
   :header-rows: 1

   * - nets that cross, by driver
     - release 2.0
     - release 2.1
   * - A table word's capture flops, north to the read-back
     - 4
     - 32
   * - ``tbl_rdata`` flops, placed north, back to their pins on the south edge
     - 2
     - 31
   * - gates of the north band, south (in release 2.0 the read-back gates that merge B and spur)
     - 31
     - 3
   * - the rest (table write data and index, beat index, beat words of B and spur, spur products, MBIST
       and test controls)
     - 138
     - 133
   * - total
     - 175
     - 199

The RTL is the same in both: ``tbl_rdata`` loads the A word, masked by its read, or'ed with the north
band's read-back word, which merges the B and spur words. Flat synthesis is free to group the three
terms, and in release 2.1 it put the A and spur terms into one ``sg13g2_a22oi_1`` and the B term into
the ``sg13g2_o21ai_1`` behind it. With two of three inputs north, placement put those gates and the
``tbl_rdata`` flops north, so the A word crosses north and ``tbl_rdata`` crosses back: 63 nets where
release 2.0 had 37. The clock gates themselves add no crossing.

The attempts
------------

.. list-table::
   :header-rows: 1

   * - attempt
     - corridor
     - lane cells, utilization
     - spare reach
     - slack, lane and top
   * - 1: the north band's read-back word kept as a net (``(* keep *)`` in ``iqc_lane.sv``, commit
       8b4ff09), so that synthesis merges B and spur in the north and only that word crosses
     - 167 nets, 72%
     - 202,117 um2, 56.0%, 124 um2 under; 125 hold buffers, 1,343 um2
     - 210.8 um
     - lane +0.313 / +0.031 ns; top FAIL, setup -0.475 ns on three lane-to-lane scan paths
       (``u_lane1/scan_out[11]`` to ``u_lane2/scan_in[11]``)
   * - 2: attempt 1, with the lane's ``scan_in`` budget set to the period less the ``scan_out`` budget and
       0.3 ns (d36b21e), and each segment started at its end nearer the pin along the wires, through
       the corridor (66b4761)
     - 167 nets, 72%
     - 202,565 um2, 324 um2 over; 178 hold buffers and 7 delay cells, 2,016 um2
     - 211.2 um
     - lane +0.158 / +0.046 ns; top +0.182 / +0.047 ns
   * - 3: attempt 2 with the area levers that the lane's layout has: the tree stage's hold margin at 0.03
       ns instead of 0.05; hold repair without ``sg13g2_buf_1`` and ``sg13g2_buf_2``; area priced at
       0.6 instead of 1.2 in every stage; the read-back word kept inverted, so that the north's
       ``a22oi`` drives it straight; the macros' clock leaves moved a level up (an advance of up to 0.3
       ns allowed; the A macro came 0.181 ns and the north ones 0.128 ns before the registers' mean)
     - 167 nets, 72%
     - 202,376, 202,491, 203,382, 202,616 and 202,365 um2 (202,291 with the inverted word and the hold
       margin at 0.03): each over
     - 211.2 to 234.2 um
     - not run
   * - attempt 1 with either half of attempt 2
     - 167 nets, 72%
     - 202,238 um2 with the budget (3 um2 under), 202,017 um2 with the segment's start (224 um2 under)
     - FAIL both: 280.3 and 289.8 um, a buffer on ``scan_in[11]``'s 2,000 um net at the lane's west
       and east edge
     - not run

Attempt 1 finds the cause's fix: the corridor falls to 72% with the lane's logic otherwise as it was.
Its chains are cut from the same serpentine, but the last segment now began at a flop beside the west
edge behind the B macro, which straight distance counts nearer its pin on the south edge while its
wire runs 2,600 um round through the corridor. The top then times the half cycle from one lane's
lockup latch into the next lane's chain (design review T5) with 2.1 ns of that wire inside the lane,
and misses. The lane's constraints give ``scan_in`` the general input budget of 3.8 ns, which lets
that happen; this is listed among the README's known weaknesses. Attempt 2 mends the path at its
source and passes both levels' slack, but the lane then holds 324 um2 more than the limit.

The hold buffers make the difference. The 512x32 macros ask for 0.3 to 0.4 ns of hold on their inputs
at the fast corner, so every layout pads the A macro's write data, address and MBIST inputs: 1,343 to
2,275 um2 of hold cells across these layouts, against 1,399 um2 in release 2.1. With attempt 2 the pads
on ``A_ADDR`` and ``B_ADDR`` alone grew from about 16 to 259 um2 as the tree changed, and the logic's sizes
moved by several hundred um2 more. No lever of attempt 3 recovers it: with the A macro clocked 0.181 ns
early its pads still took 700 um2. Release 2.1's lane has 456 um2
of room, and small changes to the netlist or the flow move the lane's final area by several hundred
um2 either way. The three attempts are reverted in 078a13e, so that main builds release 2.1's
layouts again, and the corridor stays listed.

What is open
------------

``floorplan:corridor`` stays in ``signoff/pending`` with release 2.1's 199 nets (86%); the best figure
that a laid-out lane reached is 167 nets (72%), in attempt 1, with the lane's area and the top's scan
path as the limits above. Room for attempt 2 would have to come from the A macro's input hold met with
fewer cells or from a gate of the lane given up; neither was tried.
