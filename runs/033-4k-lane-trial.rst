Run 033: the 4K lane at 8.68 ns, trial
======================================

The 4K lane holds three ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` macros, whose read leaves the clock
7.86 ns before the capture flop at the slow corner with OCV, against 6.89 ns for the 512x32. The
design review (V2) found about 0.09 ns left for wire and skew with the macros clocked with their
registers. This trial lays out the lane alone at 8.68 ns with the 1024x32 views, judges the read
paths at placement and global route, and then takes the lane to GDS with its abstract and timing
views. Every layout was made by ``make PRODUCT=4k`` with 4 threads, from synthesis to GDS in about
1.5 minutes, on the shared RTL of 62a5cda. The read paths and the macros' clocks come from
``make PRODUCT=4k read-paths``, with ideal clocks at placement and the flow's own estimates and
extraction at global route and once routed. Sign-off's figures are
``signoff run signoff/iqc_lane_4k.toml --only slack,electrical`` unless named otherwise.

Synthesis gives 11,461 cells and 1,347 registers, 163,133 um2 of cells beside 792,502 um2 of
macros (the base lane: 11,360 cells, 160,765 um2). The die is 890.40 x 1,973.16 um
(1,756,901 um2), as ``flow/iqc_lane_4k/settings.tcl`` derives it: a 600 um logic band, the stack of
three macros with their halos, and a 165 um north band, at the width that four lanes need for a
top near 1.6:1. The corridor east of the macros is 204 um wide.

Scan inputs at placement
------------------------

The lane's ``scan_in`` budget is the period less the neighbour's ``scan_out`` budget plus 0.3 ns of
the top's wire (6.98 ns), which leaves a segment's first flop about 1.1 ns from its pin. The base's
stitching cuts the serpentine into twelve stretches from the south edge north, so the last two
segments lie wholly in the north band, 1,500 um from their pins::

    6.98    6.98 ^ input external delay
    0.00    6.98 ^ scan_in[11] (in)
    0.37    7.35 ^ input3321/X (sg13g2_buf_2)
    0.62    7.97 ^ load_slew3526/X (sg13g2_buf_4)
    0.96    8.93 ^ load_slew3527/X (sg13g2_buf_2)
    0.15    9.08 ^ u_north.u_capture_spur_table.data[0]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_1)
   -1.16   slack (VIOLATED)

Three segments missed, by up to 1.16 ns. The 4K lane's stitching now starts each segment at the
free flop nearest its ``scan_in`` pin and follows it with its stretch of the serpentine, from the
stretch's end nearer that flop. The long hop into the north band is then a flop-to-flop path with
the whole period. Every scan input path has met since, and the segments are 113 flops at most.

Read paths and clocks
---------------------

At placement the read paths are the lane's worst, at +0.14 to +0.15 ns with ideal clocks::

    0.00    0.00 ^ u_table_a.u_macro/A_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    7.80    7.80 ^ u_table_a.u_macro/A_DOUT[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
    0.14    7.94 ^ _20025_/X (sg13g2_and2_1)
    0.00    7.94 ^ u_capture_a_beat.data[0]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)
   -0.26    8.42   clock uncertainty
   -0.33    8.09   library setup time
    0.15   slack (MET)

The capture flops stand in the rows at the macros' pins, so the wire is under 0.01 ns. What counts
once the tree stands is the macro's clock against its own capture flops. These sit near the
registers' mean, and OCV takes 5% of their early arrival, so an advance of 0.13 ns over the mean
bought only about 0.06 ns of slack. The flow's advance moves each macro's leaf one stage up and
makes it weaker until it stands within the allowance. In the first layout one stage gave 0.30 to
0.32 ns on the placement, and 0.26 to 0.27 with ``sg13g2_buf_1``, over the 0.25 ns allowed, so the
leaves went back where the tree had put them. In the second the tree had the macros a stage deeper,
and one stage gave 0.15 ns. The stage can now move a leaf up to two stages, and a leaf that is still
too early with the weakest size tries one stage before it goes back.

The routed lane's macros also stand further from the mean than the tree stage's estimate: the spur
macro was 0.225 ns early at the tree and 0.281 ns once routed, with 0.25 ns allowed. The allowance
is therefore 0.22 ns, which keeps every macro within 0.25 ns on the routed lane, 0.05 ns inside the
0.3 ns bound.

.. list-table::
   :header-rows: 1

   * - layout
     - macros before the mean, global route / routed (ns)
     - read paths, global route / routed / sign-off (ns)
     - sign-off hold (ns)
     - spare reach (um)
   * - 1: die 890.88 um wide (a site more than derived), four spare columns, leaves where the tree
       put them
     - 0.13 to 0.16 / 0.12 to 0.14
     - \+0.185 / +0.165 / +0.164
     - \+0.036
     - 236, FAIL
   * - 2: five spare columns, leaves one stage up
     - 0.11 to 0.17 / 0.14 to 0.17
     - \+0.199 / +0.207 / +0.207
     - \+0.026
     - 178
   * - 3: up to two stages, 0.25 ns allowed (B and spur two, A one)
     - 0.18 to 0.20 / 0.18 to 0.24
     - \+0.222 / +0.228 / +0.226
     - \+0.027
     - 178
   * - 4: die 890.40 um wide as derived, 0.25 ns allowed
     - 0.20 to 0.27 / 0.18 to 0.28
     - \+0.221 / +0.187 / not run
     - not run
     - 179
   * - 5: 0.22 ns allowed (committed, b0f64a7)
     - 0.13 to 0.22 / 0.10 to 0.25
     - \+0.171 / +0.179 / +0.183
     - \+0.031
     - 179

Between layouts of the same settings the read paths move by about 0.04 ns with the tree, more than
the advance gains once OCV has taken its share. In layout 5 the A macro stays one stage up (0.10 ns
routed), since two stages with the weakest leaf stood 0.27 ns early, and its beat read is the
worst path, ``u_table_a.u_macro/A_DOUT[17]`` to ``u_capture_a_beat.data[17]``, +0.183 ns at
sign-off. The B and spur reads have +0.21 and +0.24 ns by the flow's routed figures.

Corridor and congestion
-----------------------

The placed lane has 207 nets between the two bands, on 850 tracks of Metal2 and Metal4 (24%, at most
80%); layouts 1 to 3 had 210 nets. Global routing leaves no gcell over capacity. The congestion map
shows the crossing nets packed into a strip about 40 um wide along the macros' east edge, at up to
100% of its tracks, while the other 160 um of the corridor stay nearly empty, and a second full strip
along the row of A capture flops below the macro. Detailed routing closes both with no violation,
so the corridor was left at the width that the lane's outline gives.

The finished lane
-----------------

Layout 5 passes the floorplan check on its placement and the layout check on its final DEF:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 890.40 x 1,973.16 um, 1,756,901 um2 (goal 1,760,000)
   * - utilization
     - 57.1% placed, 57.2% routed (206,858 um2 of cells), at most 57.5%
   * - hold buffers
     - 180 and 10 other delay cells, 2,208 um2, 1.07% of the cells
   * - spare groups
     - 19, every cell within 178.5 um of one
   * - scan
     - 12 segments of at most 113 flops
   * - flow, routed
     - setup +0.181 ns, hold +0.033 ns, TNS 0, no overflow, 0 routing violations
   * - sign-off, slack and electrical
     - PASS: setup +0.183 ns (slow), hold +0.031 ns (fast), 0 slew, load or fanout misses
   * - macro clock pins
     - 0.10 to 0.25 ns before the registers' mean, slew 0.05 ns (A, B) and 0.11 ns (spur, on
       ``sg13g2_buf_1``) at slow

The full sign-off run on layout 5 (``signoff run signoff/iqc_lane_4k.toml``) first ended in SIGNOFF
FAIL on every check that needs the 4K bench, since its 1024x32 model and vectors were not yet merged.
With them (c741f39, 17.8 minutes) every check passes but ``record``, which wants the level's row in
``runs/signoff.csv`` from a ``--record`` run:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 418 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  gatesim      22 of 22 items passed, 906 s
   PASS  mutants      2 of 2 items passed, 1064 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_bins_per_cycle=4 bench_latency_cycles=11 bench_mbist_cycles=10283 synth_cells=11458
   die_area_um2=1.7569e+06 cell_area_um2=2.0686e+05 power_mw=26.354 period_ns=8.68 setup_slack_ns=0.18289
   hold_slack_ns=0.031271
   SIGNOFF FAIL iqc_lane_4k (not signed off): 29 passed; failed: record

The stitched netlist is also equal to the RTL (``make PRODUCT=4k build/flow/iqc_lane_4k/equiv.txt``),
and the early checks pass on the placement.

What is open
------------

The level has no row in ``runs/signoff.csv`` yet. The top has not been laid out with this lane, so
the lane's ports, the 0.3 ns of top wire in the ``scan_in`` budget and the lanes' clock means against
the top's are not yet checked by flat timing, and the hand-off views and netlist runs of the 4K are
still to come. The A macro's beat read, one stage early, is the lane's worst path.
