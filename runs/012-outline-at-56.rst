Run 012: both levels laid out at their die area goals
=====================================================

The locked limits now hold each level's die area to what 56% utilization gives from the cell and macro
area at RTL freeze: at most 1,176,000 um2 for the lane and 5,484,000 um2 for the top. The layouts of run
010 were 1,347,468 and 6,409,695 um2. This run lays both levels out inside those goals, judges the top at
global routing first, and signs both off again (flow of commit 05dfd28). The top took two attempts;
the third that the plan allowed was not needed.

Lane
----

The corridor was sized again from the crossing count. With the first outline, 756.96 um wide with 147
Metal2 and Metal4 tracks beside the stack, the floorplan check counted 177 crossing nets on 294 tracks
and failed at 60.2%. Most of them (153) are nets of buffers that the placement repair put in the logic
band in front of north-band loads. Three more sites give 150 tracks a layer, and 171 nets then cross at
57%. The lane is 758.4 um wide, and the die area goal leaves 408 rows, so the die is 758.4 by 1,549.8 um
(1,175,368 um2). The logic band was cut from 830 to 712 um and the north band from 217 to 126 um, from
their cell area in run 010: 177,430 um2 in the logic band and 21,047 um2 in the north band, which now fill
33% and 22% of their rows.

Global routing kept no overflow, with setup +1.03 ns at slow and hold +0.04 ns at fast. OpenROAD's heat
map of the same placement (runs/images/012-lane-congestion.png) shows the corridor beside the A and B
macros as the one crowded place, with 496 of 22,575 gcells just over its capacity. The detailed route
closed with no violation (117, 11 and 9 violations in its first three passes). After the ECO stage the
flow read setup +1.02 ns and hold +0.09 ns.

The first sign-off run failed only its record check, since die, core and wire length had moved by more
than 2% from runs/signoff.csv. The run with ``--record`` gave SIGNOFF PASS with the die area goal met
(runs/excerpts/iqc_lane-signoff-4.txt).

Top, attempt 1: abutted lanes over a 257 um band
------------------------------------------------

Cause attacked. In run 009 the band of 225 um, with 20 um channels, did not route above the middle 64x64
macro, where the Metal5 straps over the macro and the wires between the lanes' pins and the engine meet.
At 291 um the band routed clean. Here the channels go, so their area goes to the band, and the narrower
lane takes 4 x 11.5 um off the die's width. Four abutted lanes are 3,033.6 um wide, and the goal then
leaves 68 rows of band (257.04 um): die 3,033.6 by 1,806.84 um, 5,481,232 um2, 1.68:1.

Power grid. With no channels, the grid builder cut every core strap at the lanes, so the band's straps and
the lanes' met nowhere (PSM-9098 on VDD and VSS). The grid stage now draws one TopMetal1 strap between
each pair of lanes, up the whole die, in the 3 um that the lane abstract leaves open along its edges,
with a via onto every TopMetal2 strap of its net. The first route then left 82 violations: the lane's
last TopMetal1 strap stood 0.82 um inside its east edge, so the VSS strap shorted to lane 1's VDD pin,
and the new vias stood too close to those of the lane pins. The lane's straps now start a quarter pitch
in, and the outer ones stand 18 um inside its edges (design review, F1 and F2).

Judged at global routing. No gcell edge was left over capacity, and the router warned that 7% of the die
asks for more than detailed routing can fill, up to 181% near (1411, 43) um, over the middle 64x64 macro.
Setup was +1.05 ns at slow and hold +0.03 ns at fast. The heat map of this placement showed the middle
1,800 um of the band at 70 to 100% of its tracks, and the strip over the macros, where only Metal5 and
the top metals pass, at 85 to 95%. Nothing overflowed and timing had a nanosecond to spare, so the
attempt went on. Detailed routing closed with no violation (7,618, 1,189 and 231 in its first passes),
and the flow read setup +1.03 ns and hold +0.07 ns.

Sign-off found what limited it (runs/excerpts/maribo_iqc-signoff-4.txt). Every check passed but DRC, which failed NBL.c and NBL.d 330 times each
(and listed 333 of NW.b1) along all three lane boundaries, from the lanes' south edge up to their north
band::

    fail rule/NBL.c: 330 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
      at (1516.80, 1564.92) in maribo_iqc, (1516.80, 1557.36) in maribo_iqc, ...
    fail rule/NBL.d: 330 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'

The lane's rows end 0.48 um inside its edge and the cells' n-wells reach 0.24 um past the rows, so the
n-wells of two abutted lanes stood 0.48 um apart, and 0.8 um from the n-well that the SRAMs carry up to
their west edge. Setup at sign-off was +0.399 ns, on ``u_registers.command_data[5]`` to
``u_table_arbiter.tbl_wdata[37]``, where the flow had read +1.03 ns.

Top, attempt 2: 3.36 um channels over a 249 um band
---------------------------------------------------

Cause attacked: the well spacing of attempt 1 (design review, F3). Wider lane margins would have cost the
lane its 56% (the lane's die area goal leaves no room for them), so the space goes between the lanes
instead, where it counts against the top: channels of 3.36 um leave 3.84 um between the rows' n-wells
and 4.16 um to the SRAMs'. The boundary straps move to the middle of each channel. The die is 3,043.68 um
wide, and the goal leaves 66 rows of band (249.48 um): die 3,043.68 by 1,799.28 um, 5,476,433 um2,
1.69:1.

Judged at global routing. Again no gcell edge over capacity, with the same warning (7% of the die, up
to 182% near (1454, 43) um), setup +1.19 ns at slow and hold +0.05 ns at fast.
Detailed routing closed with no violation (5,451 in its first pass), and after the ECO stage the flow read
setup +1.05 ns and hold +0.07 ns.

Sign-off. The first whole run of this layout (commit 96578dd, runs/excerpts/maribo_iqc-signoff-5.txt)
passed every check but one: crossings
failed because the stitching had ended scan chain 15 on a synchronizer's first stage, which then fed
the chain's end flop as well as its second stage::

    fail synchroniser/u_reg_port.request: u_registers.core_busy to u_reg_port.u_busy_sync.first:
      stage 1 of 2 (u_reg_port.u_busy_sync.first) must feed one flip-flop of its own clock and nothing
      else, and feeds scan_end_15, u_reg_port.u_busy_sync.synced

Its DRC, with the kit's extra rules, passed. The stitching now keeps a synchronizer's first stage off the
end of every chain (commit 05dfd28), which only reorders chain 15. The layout of that commit is the
one the release builds unchanged (the same DEF, byte for byte). Its release run gave SIGNOFF PASS at both
levels (run 015), and a whole run of it without ``--release``, which also runs the kit's extra DRC rules,
passed every check through LVS and mutants; its DRC with the extra rules had not ended after more than
110 minutes on a machine shared with the release run, so that figure is not claimed here.

Setup at sign-off is +0.500 ns at the slow corner, on the register port's command data into the table
arbiter's write data, where the flow's own extraction read +0.94 ns. Our own checks on this layout (flat
timing, layout targets, MBIST drop, lane budgets and their bad cases) are in the table below; the shape
and the SRAMs' early clock pins miss, as signoff/pending lists.

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 lane
     - run 012 lane
     - run 010 top
     - run 012 top
   * - die
     - 769.92 x 1,750.14 um
     - 758.4 x 1,549.8 um
     - 3,140.16 x 2,041.2 um (1.54:1)
     - 3,033.6 x 1,806.84 um (1.68:1)
   * - die area
     - 1,347,468 um2
     - 1,175,368 um2
     - 6,409,695 um2
     - 5,481,232 um2
   * - utilization (cells and macros over the core)
     - 48.8%
     - 55.8%
     - 42.1%
     - 55.7%
   * - corridor
     - 169 nets on 346 tracks (49%)
     - 171 nets on 300 tracks (57%)
     - \-
     - \-
   * - setup slack, slow corner, func
     - \+1.044 ns
     - \+1.019 ns
     - \+0.810 ns
     - \+0.500 ns
   * - setup slack, shift
     - \+3.243 ns
     - \+3.257 ns
     - \+3.192 ns
     - \+1.301 ns
   * - hold slack, fast corner
     - \+0.075 ns
     - \+0.075 ns
     - \+0.047 ns
     - \+0.052 ns
   * - clock latency, skew, slew (slow)
     - 1.165 ns, 0.088 ns, 52 ps
     - 1.062 ns, 0.157 ns, 53 ps
     - 1.704 ns, 0.201 ns, 57 ps
     - 1.712 ns, 0.126 ns, 58 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop, workload
     - 0.085%
     - 0.099%
     - 0.174%
     - 0.083%
   * - power, workload, typical corner
     - 22.3 mW
     - 22.1 mW
     - 105.3 mW
     - 104.4 mW for the block
   * - cell area
     - 201,571 um2
     - 200,431 um2
     - 272,824 um2
     - 273,659 um2
   * - wire length
     - 877,306 um
     - 838,619 um
     - 2,042,210 um
     - 2,204,080 um

Own checks on the final layouts (``make checks checks-cases``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode
     - pass: setup +0.500 ns at slow, hold +0.052 ns at fast
   * - clock latency
     - fail at slow: the SRAM clock pins stand 0.356 ns (lane) and 0.313 ns (top) before their level's
       mean; the flops alone within 0.10 and 0.07 ns; pass at fast
   * - hold buffers, utilization, channels
     - pass: 0.96% and 1.00%; 55.8% and 55.7%; 3.36 um
   * - shape
     - fail: 1.692:1 against 1.6 within 0.05
   * - drop under MBIST
     - pass: lane 0.078%, top 0.077%
   * - lane budgets against the lane's constraints
     - pass
   * - every bad case
     - refused

What was not checked. DRC ran without the density rules, LVS treats the SRAMs as black boxes, and drop
is static with ideal supplies at each level's pins, as in run 010. The congestion pictures come from
OpenROAD's global router on the same placement, not from the flow's router, whose results they
approximate.
