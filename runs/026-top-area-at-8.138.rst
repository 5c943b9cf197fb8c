Run 026: the top's area at 8.138 ns
===================================

The trial (run 025) met timing at both levels, but its top pins had moved. With every pin placed where
release 1.5 has it, the top came out 1,555 um2 larger than in the trial and over 56% at its locked die,
which leaves 279,886 um2 for cells beside the 151,467 um2 of its macros. This run records the
attempts that followed, in the order that the plan gives for finding room: flops only where a path
needs them, recovery that stops at the margin, hold mended by clock arrival, and then fewer spare
groups. Every layout was built with 8 threads, and the figures are sign-off's placement and slack
checks (``--only``) or, where marked, the own layout check's count on the final DEF.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - top cells
     - utilization
     - setup, hold (sign-off)
   * - trial (run 025)
     - pins placed freely, 16 groups in an even row
     - 279,465 um2
     - 55.94%
     - \+0.106, +0.032 ns
   * - 2
     - pins from release 1.5, groups moved to their cells
     - 281,020 um2
     - 56.15%
     - \+0.087, +0.031 ns
   * - 4
     - 13 groups
     - 280,540 um2
     - 56.08%
     - \+0.042, +0.031 ns
   * - 5
     - ``scan_en`` tree rebuilt by place
     - 282,800 um2
     - 56.38%
     - \+0.080, +0.036 ns
   * - 6
     - setup slack beyond the margin given back as area after the clock tree
     - 280,210 um2
     - 56.04%
     - \-0.076, +0.060 ns
   * - 10, 11, 12 groups
     - fewer groups, layouts side by side (own count)
     - 279,492, 283,594 and 285,503 um2
     - 55.95 to 56.73%
     - flow +0.09 to +0.12 ns
   * - 7
     - test-mode reset bound at 8.68 ns, 13 groups (own count)
     - 287,882 um2
     - 57.04%
     - flow +0.13 ns
   * - 8
     - routed ECO by sizing alone, 13 groups (own count)
     - 281,599 um2
     - 56.22%
     - flow +0.13 ns
   * - 16 and 15 groups
     - as 8 (own count)
     - 280,840 and 284,269 um2
     - 56.12% and 56.57%
     - flow +0.25 and +0.34 ns
   * - 14 groups
     - as 8, released
     - 279,130 um2
     - 55.90%
     - \+0.188, +0.033 ns

Causes and fixes
----------------

The attempts that moved the area showed three causes, each a repair that spends area far beyond what
it gains. All three are mended in the flow, and each fix stands on its own cause:

- The routed electrical ECO (``flow/eco.tcl``) repaired setup to the flow's 0.1 ns margin with every
  move it has. In layout 7 its last step lifted one endpoint from +0.088 to +0.139 ns with 695 buffers,
  about 5,100 um2, and removed the detailed wires of 474 nets. It now sizes cells alone, and layout 8
  ended at +0.151 ns with 209 cells resized.
- The capture-mode ECO repaired the test bypass of ``rst_n`` to 0.4 ns inside its bound. At 8.138 ns
  that bound had become 7.74 ns, and in the 12-group layout the ECO inserted 243 buffers for it. The
  bound in ``test_mode`` is the tester's wait after ``rst_n`` changes, which is part of the test
  protocol that every grade keeps, so the constraints now give it as 8.68 ns, release 1.5's value, and
  bound the resets to one core period outside ``test_mode`` only.
- The even row of spare groups left cells out of reach (run 025). The groups now move to the middle of
  the cells nearest to them.

Two attempts did not help and were taken out again. Rebuilding the ``scan_en`` tree by place (342
buffers in three levels instead of the 604 repeaters that the placement's repairs had left) took the
tree from 3,569 to 3,594 um2 once the later repairs had buffered its long upper nets, and the rest of
the top grew. Giving setup slack beyond the margin back as area after the clock tree saved 330 um2 and
left the top 0.076 ns short at sign-off. Moving the 64x64 macros' clock leaf up the tree, which would
have eased the 2,094 um2 of hold buffers on their ``A_DIN`` pins, found every leaf too early by more
than the 0.22 ns allowed even at the weakest size, since a stage of the top's tree is about 0.3 ns at
the slow corner, so no leaf moved.

With the causes mended, the top's area still moves by several thousand um2 from one layout to the
next for the same netlist, as the timing-driven placement settles differently (layouts with 10 to 16
groups span 279,125 to 285,503 um2 while the groups themselves differ by 1,839 um2). The spare count
is the one setting left that the plan allows to change, so five counts were built side by side, and
14 groups is the count at which the top meets 56%: 279,130 um2 of cells, 55.90%, every cell within
204.3 um of a group. Rebuilt in the working checkout from the committed files, the 14-group top is the
same DEF byte for byte. The margin to 56% is 756 um2, which a later change to the top can easily
spend, so the top's area stays the first thing to check after any change to it.

Not run here: the full sign-off, which the release run makes (run 027).
