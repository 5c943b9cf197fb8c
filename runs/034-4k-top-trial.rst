Run 034: the 4K top, trial to GDS
==================================

The 4K top was laid out for the first time, with the abstract and timing views of the 4K lane's first
floorplan, to judge the band before anything else of the top is settled. The band keeps the base's
257 um (design review V1), although 56% of the top's own content would give only about 213 um, and
its beat wires are about a fifth longer than the base's. Global routing and the wires above the three
64x64 macros were judged first, then the top was taken on to GDS.

Both layouts below were built from commit 3b1a30c with ``make PRODUCT=4k THREADS=4
build/flow/maribo_iqc_4k/final.gds``, lane included, in 3 min 22 s (A) and 4 min 9 s (B). The slack,
electrical, layout and goal figures are sign-off's, from ``signoff run signoff/maribo_iqc_4k.toml
--only slack,electrical,placement,grid,routing,antenna,clocks,goals`` with its own ``--out``. The
lanes are timed by their views, not flat. Utilization, hold buffers and spare reach are the layout
check's (``scripts/check_layout_targets.tcl``) on the final DEF. The base top for comparison is release
2.1's, rebuilt in the same checkout (run 032).

The band
--------

The global router keeps no overflow at the top, so its stage stops on any that is left. It closed
with none in both layouts. OpenROAD's heat map of the same placement shows the rows above the macros
as the busiest part of the band, a little fuller than in the base, and no gcell past its capacity
(runs/images/034-4k-top-congestion.png):

.. list-table::
   :header-rows: 1

   * - gcells of the band
     - base (release 2.1)
     - 4K, layout A
     - 4K, layout B
   * - above the 64x64 macros, mean use
     - 71.9%
     - 75.5%
     - 77.1%
   * - above the 64x64 macros, at 90% or more
     - 1,270 of 8,425
     - 965 of 8,425
     - 1,563 of 8,450
   * - rest of the band, mean use
     - 55.7%
     - 47.7%
     - 48.2%
   * - over capacity
     - 0
     - 0
     - 0

Detailed routing closed with no violation in both (A: 3,876, 1,063, 663, 226 and 129 violations in its
first five passes, then none), and no antenna violation was left. The top's wire is 2,394,539 um in A
against 2,044,650 um in the base.

The longest paths of the band, at the slow corner in sign-off's functional mode, from layout A, with
the register-to-register distance measured on the final DEF:

.. list-table::
   :header-rows: 1

   * - path
     - distance
     - setup slack
   * - ``u_lane0/res_frame_start`` to ``out_frame_start``, lane 0's result to the output register
     - 2,619 um
     - \+4.011 ns
   * - ``u_lane0/res_data[*]`` to ``out_data[*]``, the worst of 32
     - 2,540 to 2,582 um
     - \+3.287 ns
   * - ``in_data[127]`` to ``u_distributor.beat_data[127]``, pin to input register
     - 2,294 um
     - \+2.707 ns
   * - ``u_distributor.beat_data[115]`` to ``u_distributor.g_lane[3].data[19]``
     - 1,116 um
     - \+5.473 ns
   * - ``scan_in[9]`` to ``u_lane0/scan_in[9]``, the longest of all, with its 1 ns input budget
     - 3,455 to 3,501 um
     - \+2.226 ns

The beat crosses the band in three registered steps, none longer than 2.7 mm, so no band path comes
near the period. The worst setup path of the top is inside the tone capture (``u_capture.g_line[7].stage[11]``
to ``u_capture.tone_bin[1]``, +0.277 ns). The band therefore keeps 257 um and needs no height from the
lanes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout A, lane as committed
     - layout B, lane 1,852 sites wide
   * - lane die
     - 890.88 x 1,973.16 um
     - 889.92 x 1,973.16 um
   * - top die (goal at most 7,962,000 um2)
     - 3,573.60 x 2,230.20 um, 7,969,843 um2, 1.602:1, **goal missed**
     - 3,569.76 x 2,230.20 um, 7,961,279 um2, 1.601:1
   * - setup, slow corner
     - \+0.277 ns
     - \+0.188 ns
   * - hold, fast corner
     - \+0.037 ns
     - \+0.039 ns
   * - electrical, clocks, placement, grid, routing, antenna
     - pass
     - pass
   * - top cells, spares included, and utilization
     - 272,917 um2, 45.9%
     - 276,736 um2, 46.3%
   * - hold buffers
     - 0.99% of cell area
     - 1.53%
   * - spare groups, farthest cell
     - 22, 193.4 um
     - 22, 198.1 um
   * - scan chains, longest
     - 16, 515 flops
     - 16, 515 flops

The top's own utilization is about 46% by design, as the layout check prints with its reason: the band
is sized for routing and the die for 56% over the whole block.

The die area
------------

Layout A misses the die goal by 7,843 um2. The top's width is four lanes and three channels of
3.36 um, and its height the 68 rows of band and a lane, so at 2,230.20 um the goal leaves 3,570.08 um,
and a lane at most 889.92 um wide (1,852 sites and its two margins). The lane's settings ask for 889.44
um of core, meant as 1,853 sites and a die of 890.40 um, which is already too wide for the top. The
lane's floorplan also rounds the site count up without a tolerance, and 889.44 / 0.48 comes out as
1,853.0000000000002, so the lane has 1,854 sites and is 890.88 um wide.

Layout B is the same checkout with the lane's core width set to 888.9 um, which gives 1,852 sites. The
top then meets the goal with 721 um2 to spare and the shape stays 1.60:1, while its slack, routing and
spares stay as in A. The lane's corridor is 0.96 um narrower. The lane's settings have to take this
width, and its floorplan a tolerance in the rounding as the top's has; until then the 4K top misses its
die goal.

Not run
-------

DRC and LVS of the top did not complete. Sign-off's deck run reads the lane's own report, so on layout
B the lane's DRC was run first (``--only drc``): clean in 509 s, with the 1024x32 macros as the kit's
black boxes and density not checked. The top's DRC then ran for 2 h 9 min with 4 jobs beside other
work on the machine. One of its extra-rule runs was stopped by the kernel for memory at 18 GB, the
front-end, back-end and one more extra-rule run were ended with it, and no report was written. The parts
that finished found nothing: the well rules and four extra-rule runs, 0 errors each. The GDS holds every
shape and cell of the database (sign-off's ``gds/wires`` and ``gds/cells`` items pass on layout B).
The top's DRC wants a run on its own, with the lane's full sign-off report. Not run either: LVS, the
full sign-off of either level, flat timing across the levels, the drop, power, the netlist checks and
the hand-off views. Layout B's lane is an experiment, checked at its own level only by the floorplan
check, which it passes (57.1% at placement, 207 nets on 848 corridor tracks, 24%), and by the DRC above.
