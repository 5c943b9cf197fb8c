Run 029: clock gates and the flow changes of release 2.1, trial
================================================================

Release 2.0's breakdown (run 028) put the power where nothing was gated: the lane's datapath (9.5 mW of
its 23.67 mW) and clock tree (2.64 mW) in every window, and at the top the distributor, the clock tree,
the output merge, the capture, the table arbiter and the register block. The top also carried about
900 flops behind hold muxes, and 761 um2 of room. This trial adds clock gates at both levels, first on
each level alone beside release 2.0's other level, then together, and lays out both levels until sign-off
passes at 8.138 ns. Every layout was made with 8 threads, or 4 where a level was laid out alone, and the
figures are sign-off's full or ``--only`` runs unless marked.

The gates
---------

At the top each bank that loads on one condition has its own gate on that condition and no hold mux:
the engine's 14 banks, the register block's 8 groups, the register port's held request fields, the
matcher's early entries and queue rows, and the arbiter's return words. Banks that loaded on every
cycle but matter only with a valid are gated on their own copy of it: the distributor's input register
(``in_valid``) and each lane's distributor registers (``beat_valid``), each stage of the capture's tone
line and its tap register, the arbiter's command fields and read lane pipeline, and the output register
(``res_valid`` of lane 0 or ``out_valid``). That is 51 gates. Synthesis gives 188,594 um2 of cells
instead of 204,680 um2.

In the lane, eight gates, one for each stage from the input registers to ``res_data`` and for the taps,
took the lane laid out alone to 56.20% (204,633 um2). Each gate brings its own branch of the clock tree,
150 to 500 um2, and the lane has 794 um2 of room. One gate now clocks the input registers, the datapath
and ``res_data`` while a beat is anywhere in flight, a second the taps, and two more the table words'
capture flops, open on a read and also during an MBIST run and in ``test_mode`` (design review U3). The
beat words' capture flops stay ungated. A gate on the table port's pin registers cost 494 um2 of tree
for 0.20 mW and was taken out. Left to choose, the tree builder drove the gated pipeline's leaves with
``sg13g2_buf_2`` at four or five sinks each. Its leaves are now ``sg13g2_buf_4``, 284 clock buffers
against 343.

.. list-table::
   :header-rows: 1

   * - lane laid out alone (release 2.0's top)
     - power, workload
     - cell area
     - utilization
   * - release 2.0
     - 23.67 mW
     - 201,447 um2
     - 55.93%
   * - eight stage gates, taps, table pins, table words
     - 20.28 mW
     - 204,633 um2
     - 56.20%
   * - one pipeline gate, taps, table pins, table words
     - 19.90 mW
     - 203,652 um2
     - 56.12%
   * - the same, leaves on ``sg13g2_buf_4``
     - 19.84 mW
     - 203,093 um2
     - 56.07%
   * - table pin gate taken out
     - 20.00 mW
     - 202,013 um2
     - 55.98%

The top laid out alone with release 2.0's lanes drew 11.17 mW of its own instead of 17.50 mW, at 265,456
um2 and 54.1%, with setup +0.198 ns and hold +0.041 ns at sign-off.

Both levels together
--------------------

With both sets of gates the layouts needed five more changes, each found from a sign-off run:

- The lane's even spare grid left a cell 215.04 um from its groups, over the layout check's 215 um. The
  lane's spots now move to the middle of their cells as the top's do (one procedure for both levels),
  and every placed cell stands within 200.1 um at placement, 211.6 um in the final layout.
- The lane then stood at 202,760 um2, 56.04%. Its hold margins became the top's, 0.05 ns at the tree and
  none once routed, since the hold ECO checks every endpoint by sign-off's extractor and timer. Its delay
  cells fell from 1,876 to 1,031 um2 and the lane to 201,710 um2, 55.95%.
- The routed ECO gives setup slack beyond the 0.1 ns aim to power and area (lever 5 of the plan). On
  release 2.0's lane it made 293 cells smaller and saved 0.015 mW, on the gated lane 139 cells.
- The top failed sign-off's slew limit on a 1,510 um scan net from a ``sg13g2_buf_4``: 2.338 ns against
  2.0, where the router's extraction read 1.04 ns. Sign-off's extraction gives that net 4.4 kOhm, about
  three times the router's resistance. Nets over 800 um are now buffered once placed (477 nets, 594
  buffers), which left two nets at 1.94 and 2.23 ns, one of them an AOI driving 840 um.
- A slew margin of 60% in the routed ECO, to cover that ratio, added 9,500 um2 at the top and was not
  kept. Instead the slow corner's hold check, which extracts as sign-off does, lists the nets over
  1.8 ns, and the hold ECO puts a buffer halfway along each. It found exactly the two nets, and sign-off's
  electrical check then passed.

.. list-table::
   :header-rows: 1

   * - layout
     - lane cells, utilization
     - top cells, utilization
     - sign-off
   * - 1, both gate sets
     - 202,010 um2, 55.98%
     - not measured
     - lane passes but the spare spacing check fails (215.04 um)
   * - 2, lane spots moved
     - 202,760 um2, 56.04%
     - not measured
     - lane over 56%
   * - 3, recovery in the routed ECO
     - about 202,290 um2 (own count), 56.0%
     - 265,533 um2 (own count, antenna cells included)
     - not run
   * - 4, lane hold margins
     - 201,710 um2, 55.95%
     - 267,240 um2, 54.36%
     - lane PASS; top fails slew only (2.338 ns)
   * - 5, nets over 800 um buffered
     - the same
     - 267,612 um2 (own count)
     - top slew 2.227 ns
   * - 6, routed ECO slew margin 60%
     - the same
     - 277,154 um2 (own count), 55.65%
     - not run, not kept
   * - 7, slew ECO by sign-off's extraction
     - 201,707 um2, 55.95%
     - 267,080 um2, 54.33%
     - parasitics, electrical, slack and clocks pass

Own counts add the DEF's cells by their Liberty area and include the antenna cells, which the layout
check leaves out (about 700 um2 at the top). Two further top layouts were made with release 2.0's RTL
while the die edges were mended: release 2.0's own, 279,125 um2 and 55.90%, and the same with its rows
ended a site inside the west and east edges, 280,811 um2 and 56.1%, over 56%. Every layout of release
2.1's netlists stayed under 56%, the largest at 55.65%.

Figures of layout 4 and 7
-------------------------

Layout 4 went through full sign-off at both levels. The lane passed every check; the top failed only
the slew limit, which layout 7 mends.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - layout 4
     - layout 7
   * - lane setup, hold
     - \+0.310, +0.092 ns
     - \+0.205, +0.037 ns
     - the same lane
   * - top setup, hold
     - \+0.188, +0.033 ns
     - \+0.169, +0.033 ns
     - \+0.137, +0.033 ns
   * - flat setup, hold (func)
     - \+0.188, +0.033 ns
     - not run
     - \+0.140, +0.032 ns, every mode met at both corners
   * - lanes' means before the top's, slow
     - 0.238 to 0.271 ns
     - not run
     - 0.114 to 0.137 ns
   * - lane power, workload
     - 23.67 mW
     - 20.10 mW
     - the same lane
   * - top's own power, workload
     - 17.50 mW
     - 11.32 mW
     - not run
   * - block, workload
     - 112.17 mW
     - 91.72 mW
     - not run
   * - top hold buffers
     - 1.30%
     - not run
     - 1.63% (4,355 um2)
   * - top spares
     - 14 groups, 204.3 um
     - 16 groups
     - 16 groups, 193.7 um

Power by window, layout 4
-------------------------

``make power-windows`` on layout 4 (typical corner, mW; release 2.0 from run 028):

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - frames
     - rest
   * - lane, release 2.0
     - 23.666
     - 33.295
     - 11.147
   * - lane, layout 4
     - 20.099
     - 32.420
     - 2.721
   * - top's own, release 2.0
     - 17.501
     - 20.794
     - 13.900
   * - top's own, layout 4
     - 11.323
     - 15.677
     - 4.964
   * - block, release 2.0
     - 112.165
     - 153.975
     - 58.490
   * - block, layout 4
     - 91.721
     - 145.355 (94.4%)
     - 15.848

Over the frames the lane saves 0.88 mW: the table words' capture flops 0.43 mW, the taps and the lane's
own registers 0.37 mW and its clock tree 0.08 mW, while the datapath draws what it did, since the
pipeline gate is open whenever beats stream. The top saves 5.12 mW there. Between frames the
lane falls from 11.15 to 2.72 mW. The weighted check now passes at the lane (-0.65%) and for the block
(-0.66%) and misses for the top's own cells (-1.17%). The runs of the top's windows flagged the lane's
GDS as changed since its sign-off run: it was written again from the same DEF after the lane's run.

The 64x64 macros' input hold
----------------------------

``scripts/macro_input_hold.tcl`` on sign-off's database and extraction in func mode (design review U4):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - layout 7
   * - ``A_DIN`` hold, fast and slow
     - \+0.033 and +0.181 ns
     - \+0.035 and +0.186 ns
   * - ``A_ADDR`` hold, fast and slow
     - \+0.105 and +0.352 ns
     - \+0.227 and +0.685 ns
   * - delay cells in front of ``A_DIN``
     - 77 cells, 1,201 um2
     - 117 cells, 1,856 um2

The gated register block and capture flops that write the macros launch earlier, so their input hold
takes 655 um2 more delay cells. No room is counted from the input hold, and the top stays under 55%
with them.

Not taken
---------

The lane's complex products keep their four multipliers and eight registered products, and no register
is removed, so the condition of design review U5 does not arise. ``make lane-power-delays`` measured
the released lane in run 030: 25.289 mW with routed delays against release 2.0's 28.646 mW. The top's clock tree is left to
the tree builder; its leaves were already ``sg13g2_buf_4`` in release 2.0 (354 of 448 buffers).
