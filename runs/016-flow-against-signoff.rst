Run 016: flow timing against sign-off, transitions, SRAM clocks and timing views
==============================================================================

Release 1.0's flow read the top's worst path at +0.94 ns where sign-off read +0.50 ns, its top had
transitions up to 2.1 ns on long band wires, its SRAM clock pins stood up to 0.356 ns before their
level's mean, and the top's timing views missed flat timing by up to 0.34 ns. This run mends the first
three in the flow and writes the views again. The layouts are those of commit 6ae9176, built and signed
off from a clean checkout in run 018.

Parasitics
----------

Sign-off extracts once with the kit's rules (``IHP_rcx_patterns.rules``, the file that the flow's
platform carries too) and writes the same network for every corner with the capacitance unit scaled:
``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast. The flow extracted with the same rules but timed every
corner at nominal capacitance. On the routed lane the router's extraction came within 1.3% of sign-off's
nominal total capacitance (median net +6%, the long nets 2% lower) and within 0.4% in resistance, so the
difference was the corner scale.

The flow now extracts once and reads a copy for each corner, with the capacitance unit scaled as
sign-off scales it (``read_routed_parasitics`` in ``flow/open.tcl``). The routed stage's reports, every
repair of the ECO stage (slew, load, setup and hold) and the lane's timing views read them. The routed
stage's own repair rounds still extract at nominal capacitance inside the router, so they keep their
margins, and the ECO then repairs what the corners show.

Hold at sign-off's reading
--------------------------

The first clean build of these changes (commit 6ae9176) failed sign-off's hold check at the top's fast
corner by 13 ps, at 15 output registers fed by lane 3 (``u_lane3/res_data[27]`` to
``out_data[123]$_DFF_PP0_/D``), where the flow read +52 ps. Stage by stage, the clock paths differed by
up to a third on single buffers, and the cause was the extraction: on the net
``clknet_2_0_0_clk``, which carries the tree's non-default rule, the router's extraction gave 84 ohm in 2
resistors and sign-off's 229 ohm in 7. OpenSTA on the router's parasitics read +51 ps like the flow;
OpenSTA on parasitics from OpenROAD's own extractor, made as sign-off makes them, read -12.8 ps, as
sign-off did.

Two changes follow. The lane's timing views read an extraction made that way. And after the ECO stage a
hold check extracts the level the same way, times it at each corner and lists every endpoint under
0.03 ns; a hold ECO then puts one delay cell (``sg13g2_dlygate4sd1_1``) ahead of each listed endpoint per
0.08 ns of shortfall and routes them. On that failed layout the check listed 32 endpoints, the ECO put
32 cells in, and the check then found none. The top's routed repairs now keep no hold margin of their
own, which saved about 1,100 um2 of hold buffers.

Resets in the test modes
------------------------

The flow times its own mode, func with ``scan_en`` free and ``test_mode`` held low. In ``test_mode``,
``rst_n`` reaches every reset pin through the bypass mux, bounded like the synchronizers to 8.68 ns, and
no flow stage timed that path. Sign-off found it 1.84 ns late in shift and capture (``rst_n`` to
``out_data[122]$_DFF_PP0_/RESET_B``): 2.56 ns from the pin to the mux and 6.8 ns down a chain of small
repair buffers to the output registers. A layout mode with ``test_mode`` free as well was tried: the flow
then missed the lanes' ``rst_n`` pins by 2.5 ns and spent 4,000 um2 trying. A capture-mode ECO now
follows the ECO stage instead. It times the capture mode alone, repairs its late paths and routes what
changed.

The stage made 35 buffers of the top's reset trees size 4 and repaired the rest. The capture mode's worst
recovery went from -1.46 to +0.153 ns in the flow, and sign-off read +0.103 ns in shift and capture on
release 1.1 and 1.2 (runs 018 and 020). A capture-mode repair on the placement, after the clock trees,
runs as well; on these layouts it found the capture mode at +1.32 ns there and changed nothing, since
the chains of small buffers are made by the routed repairs after it.

Correlation with sign-off
-------------------------

``make timing-correlation`` sets the flow's 20 worst endpoints of each level, setup at the slow corner
and hold at the fast corner, beside sign-off's slack at the same endpoint (the worst of its modes at the
functional clocks for setup, of every mode for hold). The tolerance is 50 ps or 5% of the path's arrival.

On release 1.1's layouts (run 018), flow minus sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast
   * - ``iqc_lane``
     - \-0.001 to +0.006 ns
     - \-0.006 to +0.007 ns
   * - ``maribo_iqc``
     - \-0.079 to +0.021 ns, and ``u_lane0/scan_en`` with no sign-off figure
     - \-0.028 to +0.016 ns

On release 1.0's layouts the top's setup read +0.119 to +0.740 ns better in the flow, two endpoints
beyond the tolerance. Every endpoint that both time now agrees within it. The check still fails on one
endpoint: the flow's mode leaves ``scan_en`` free and times it into the lanes at the core clock, while
sign-off times ``scan_en`` only in shift, so there is no sign-off figure to set beside it. The flow is now
slightly pessimistic on setup, by up to 79 ps.

Transition limit
----------------

On release 1.0's top, 2,702 pins stood over 1.2 ns at the slow corner and 33 over 1.8 ns, the worst at
2.11 ns, mostly gates of the band driving long wires and the wires into the lanes' pins. A limit goes into
both levels' constraints (``set_max_transition``), so that the flow repairs to it, sign-off judges it and
the lane's timing views carry it to the top. We tried tighter limits first, with the new parasitics, each
a full layout of both levels. The top's cells may take at most 276,067 um2 under its 56% utilization
target (release 1.0: 273,659).

.. list-table::
   :header-rows: 1

   * - trial
     - top cells (um2)
     - what it showed
   * - 0.8 ns, port registers at the pins
     - 299,922
     - 2,500 more repeaters than release 1.0, and the lane over its target as well (207,551 um2)
   * - 1.2 ns
     - 284,102
     - 1,200 more repeaters than release 1.0, mostly on the wires into the lanes' pins
   * - 1.2 ns, port registers at the pins
     - 288,914
     - input registers at the ``in_`` pins need hold padding for the tree's 2 ns of latency
   * - 1.2 ns, placement repairing to the cells' limits and the routed stages to 1.2 ns
     - 287,669
     - the routed repair buffers the same nets at higher cost
   * - no limit at either level
     - 275,036
     - the parasitics and the ECO's hold repair alone fit the target
   * - 1.5 ns, 1.6 ns
     - 281,722, 279,519
     - still over
   * - 1.6 ns, lane outputs sized for 0.1 pF, top hold margins 0.05 and 0.03 ns
     - 278,503
     - the lanes' stronger outputs save about 700 um2 at the top
   * - 1.8 ns, as above, SRAMs clocked one stage early at the top
     - 276,237
     - 170 um2 over
   * - 2.0 ns, as above (committed)
     - 275,137
     - fits, 55.9%

The limit is therefore 2.0 ns, just under the worst transition that release 1.0 had. A tighter limit
costs repeaters that the die area goal and the utilization target leave no room for. The input and output
registers stay where the placer puts them: against their pins, the beat inputs need hold padding, which
cost about 4,800 um2 in the trials above. The long beat wires are buffered only where they reach the
limit.

With the limit, the worst transitions at the slow corner are 1.80 ns in the lane and 1.82 ns at the top,
in every mode, and the worst loads 287 fF (lane, limit 600 fF) and 674 fF (top, limit 1,200 fF)
(``make check-slew``, run 018).

SRAM clocks
-----------

Release 1.0 moved each SRAM's leaf buffer one stage up the tree, 0.356 ns (lane) and 0.313 ns (top)
before the level's mean at the slow corner. Read from sign-off's timing of release 1.0:

* The read paths need no advance. In the lane the worst read into a capture flop was the one macro port
  that the flow had left unmoved, B of the B table, at +1.02 ns of setup slack with its clock pin at the
  mean. At the top the worst read had +2.65 ns with the pin 0.31 ns early.
* The inputs' setup has over 5 ns to spare. Their hold is long: the macros ask 0.98 ns for data at the
  slow corner, and the worst input had +0.28 ns of hold slack with the advance.

So the advance serves only the inputs' hold, where it saves hold buffers. The lane's SRAMs are now
clocked with its registers: a stage of its tree above their leaves came to 0.64 ns, and the lane's hold
buffers grew by about 850 um2, which its utilization target allows. At the top the advance is sized: the
leaf is moved up one stage and then made weaker, a size at a time down to the smallest, aiming at 0.1 ns
before the mean on the placement. That saved about 1,500 um2 of hold buffers against no advance
(trials at 1.6 ns: 4,338 against 2,665 um2).

Once routed, release 1.1's SRAM clock pins stood within 0.11 ns of the mean at the top and within 0.07
ns in the lane at the slow corner, so the SRAMs no longer break the bound. The clock latency check still
failed on release 1.1's top: one register of the ``clk`` tree stood 0.339 ns from the mean, with the
tree's skew at 0.437 ns (run 018). Release 1.2's tree passes at both levels (run 020).

Timing views
------------

The top's hand-off views are now written in a session for each corner from sign-off's own extraction of
that corner, and the lane's views, which the top's views and sign-off's top run both read, from
OpenROAD's extraction made the same way. The view check compares the top's views with flat timing of the
same layout (runs 018 and 020):

.. list-table::
   :header-rows: 1

   * - arcs beyond 50 ps or 5%
     - release 1.0
     - release 1.1
     - release 1.2
   * - slow corner, input setup and hold
     - 252 and 247 of 388, worst 0.336 ns
     - 102 and 100, worst 0.171 ns
     - 100 and 88, worst 0.131 ns (``in_data[72]``)
   * - slow corner, clock to output
     - 167 and 181 of 358, worst 0.175 ns
     - 0, worst 20 ps
     - 0, worst 26 ps
   * - fast corner, every arc
     - beyond
     - 11 of 1,490
     - 0 of 1,490, worst 44 ps

The outputs and the fast corner now agree. The slow corner's input arcs still miss, all on the beat
inputs, where the view's setup is too long and its hold too short by up to 0.131 ns: the views are
written by the router's timer and flat timing is OpenSTA's, and on the ``in_data`` wires, whose
transitions the 2.0 ns limit leaves near 1.8 ns, the two still differ. The row ``handoff-check-views``
stays open with that figure.
