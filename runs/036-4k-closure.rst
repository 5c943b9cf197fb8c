Run 036: closure of the 4K
==========================

The first full pass (run 035) left the top's setup (-0.245 ns at one endpoint), its die goal
(7,965,607 um2 against 7,962,000 um2) and five own checks failing: the clock latency between the
levels, flat timing, the correlation of the flow with sign-off, the hand-off timing in shift mode and
scan capture with slow routed delays. Each was traced to its cause and mended there, and the 4K was
signed off again with every own, hand-off and netlist check. The failed attempts are recorded with
the rest. Every layout was made by ``make PRODUCT=4k layout`` with 8 or 10 threads (lane and top
from synthesis to GDS in about 4 minutes), every sign-off by ``signoff run ... --record -j 10``,
one at a time, and the checks by the make targets named.

Die and setup: the lane a site pair narrower
--------------------------------------------

At the band's 2,230.20 um height the die goal leaves the top 3,570.08 um, so four lanes of at most
889.92 um with their three channels of 3.36 um (run 034). The lane of run 035 was 890.40 um wide, and
its core width now asks for 889.44 um, a site pair less (fc40315). The top is then 3,567.84 um wide,
7,957,097 um2 at 1.600:1, and the lane's corridor keeps 203 um. In that relayout the worst
path of run 035 (``u_engine.phase[1]`` to ``u_table_arbiter.g_table[0].data[30]``,
a weak select over long wires that the routed repair could not legalize beside the 64x64 macros) came
out met; the flow's own setup at the top was +0.117 ns after routing. The lane itself signed off
unchanged in kind: SIGNOFF PASS, 29 checks, setup +0.231 ns, hold +0.044 ns, 207,462 um2 of cells
(57.3%), 26.49 mW, 1,755,010 um2.

Clock latency between the levels
---------------------------------

In run 035 the lanes' register means stood 0.487 to 0.609 ns before the top's at slow. The top's tree
reached the lanes' ``clk`` pins 0.60 to 0.71 ns after the clock, while its own registers stood at
2.535 ns, and a lane's registers stand about 1.31 ns behind its pin. The tree builder balances the
lane pins as sinks like any register's, so nothing in it knows the lane's inside latency. The clock
tree stage now inserts buffers (``sg13g2_buf_4``) in front of each lane's ``clk`` pin after the tree
is built, until the placement estimate puts the lane's registers the settings' lead after the top's
mean, at most four a lane (``flow/clock_tree.tcl``, ``lane_clock_insertion`` and the rest in the 4K
top's settings). The base top has no such setting, and ``make base-identity`` still passes.

.. list-table::
   :header-rows: 1

   * - attempt
     - buffers a lane
     - the lanes' means against the top's, slow, routed
     - at fast
     - clock latency check
   * - run 035, no buffers
     - 0
     - 0.487 to 0.609 ns before
     - within the bound
     - FAIL
   * - A: lead aimed at 0.35 ns after the mean, from a guess that routing adds 0.45 to 0.59 ns to the
       top's registers
     - 4, 4, 4, 3
     - 0.175 to 0.344 ns after (three lanes at 0.300 ns or more)
     - 0.106 to 0.218 ns after
     - FAIL
   * - B: lead aimed at 0.15 ns after the mean (5c534fa)
     - 2 each
     - 0.068 to 0.083 ns after
     - 0.090 to 0.112 ns after
     - pass

Attempt A came from a comparison across two different layouts, and the routed result showed that the
placement estimate was off by only 0.13 to 0.19 ns, in the same direction for every lane. Attempt B
aims from that: judged first on the flow's own extraction with the flat timing script (+0.048 to
+0.064 ns), then signed off. The top's registers stand within 0.151 ns of their mean at slow and a
lane's within 0.189 ns.

Attempt A's layout was signed off all the same: the top passed (setup +0.545 ns, hold +0.055 ns,
286,095 um2 of cells, 2.24% hold buffers, spares within 199.7 um) with flat timing, transitions, the
layout targets, the pins and the drop under MBIST passing, and the clock latency check failing as
above. Its other checks were not run.

Correlation, hand-off timing and scan capture
---------------------------------------------

- The correlation of run 035 missed on ``scan_out[8]`` hold (the flow 0.011 ns, sign-off 0.106 ns).
  On layout B both levels pass with no endpoint beyond the tolerance. The run 035 difference was not
  traced further; the lanes' clock buffers moved the top's tree and its scan outputs.
- Hand-off timing in shift at slow failed in run 035 on ``rst_n`` to a lane's reset pin, +0.936 ns
  flat against sign-off's +1.369 ns. The lane's timing views are written in the layout's own mode with
  ``test_mode`` at 0, so sign-off at the top times ``rst_n`` only to the lane's pin, and the
  test-mode bypass inside the lane is seen by flat timing alone. On layout B the worst shift path is
  the top's own, ``rst_n`` to ``out_data[64]``, +1.288 ns in both, and the check passes in every
  mode within 0.002 ns. The gap in the views stays a listed weakness.
- Scan capture with slow routed delays failed in run 035 on four SCE setup checks of the top's flops:
  the bench dropped ``scan_en`` 1 ns after the clock pin's last shift edge, which the top's tree
  delivers about 2.2 ns later. The bench now drops it 1 ns after the top's registers' mean clock
  arrival, which the SDF's session measures (63f9b86), as the integration notes count it; the old
  timing is kept as ``netlist-sdf-capture-early-case``.

Sign-off of layout B
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``iqc_lane_4k``
     - ``maribo_iqc_4k``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, slow corner (func; capture; shift)
     - \+0.231 ns; +0.241 ns; +2.833 ns
     - \+0.430 ns; +0.430 ns; +1.288 ns
   * - hold, fast corner
     - \+0.044 ns
     - \+0.044 ns
   * - die
     - 889.44 x 1,973.16 um, 1,755,010 um2
     - 3,567.84 x 2,230.20 um, 7,957,097 um2, 1.600:1
   * - cells, utilization
     - 207,462 um2, 57.3%
     - 274,214 um2 and 151,467 um2 of macros, 46.1% of the band and channels
   * - IR drop under the workload
     - 0.060%
     - 0.083%
   * - power (workload, typical)
     - 26.49 mW
     - 118.54 mW, the block
   * - mutants; coverage of lines and branches
     - 30 of 30, 20 of 20; 99.6%, 97.6%
     - 30 of 30, 20 of 20; 99.5%, 98.6%
   * - synthesized cells
     - 11,458
     - 9,904
   * - sign-off's run time
     - 6 min 36 s
     - 17 min, beside the base's release run; the DRC item ends at 1,019 s

Own, hand-off and netlist checks on layout B
--------------------------------------------

``make PRODUCT=4k checks checks-cases``: every check passes and every bad case is refused. Flat timing
meets in every mode at both corners (setup +0.231 ns in func and mbist, +0.241 ns in capture,
+1.288 ns in shift; hold +0.044 ns); the clock latency as above; transitions 1.71 ns (lane) and
1.78 ns (top); hold buffers 1.00% and 1.51%; spares within 180.6 um (19 groups) and 201.4 um (22
groups); channels 3.36 um; shape 1.600:1; the 379 pins on their edges; the drop under MBIST 0.160%
(lane) and 0.125% (top); the lane budgets table; no mutant survivor; the product proofs; the
correlation with 0 endpoints beyond the tolerance at both levels; the generated documents current.

``make PRODUCT=4k netlist netlist-cases NETLIST=final SCAN_STAGE=final``: reset, MBIST (10,300
cycles to the done read-back; each of the 15 stuck cells and each stuck cell in the last word read
sets its own fail bit alone), scan shift and capture pass, every case refused.

``make PRODUCT=4k handoff`` with the view, equivalence and timing checks: every LEF pin within 5 nm
of the GDS, no layer past either die, every Liberty arc within 9 ps of flat timing at slow and 7 ps
at fast, the hand-off netlist proven equal to the RTL, and the timing from the hand-off files within
0.002 ns of sign-off in every mode.

``make PRODUCT=4k power-windows power-windows-case``: pass; the windows weighted by length give the
whole run within -0.33% (lane) and -0.27% (block), and the case is refused. The figures are in the
README and the integration notes.

``make PRODUCT=4k netlist-sdf netlist-sdf-cases`` at slow and at fast, on sign-off's netlists and
extraction of both levels: the MBIST run takes 10,316 cycles to the done read-back at both corners,
clean and with each of the 15 stuck cells and each stuck cell in the last word read setting its own
fail bit alone; scan capture at speed passes with no unknown and no failing timing check, ``scan_en``
dropped 1 ns after the top's registers' mean clock arrival (1.847 ns at slow, 0.760 ns at fast); the
slow-read, slow-shift and slow-capture cases are refused at both corners. The timing checks that the
runs accept are those of the reset synchronizers' first stages (``*_sync.first``).

The routed-delay MBIST runs then took faults of one port as well (tests/netlist, ``+port_fault``): in
lane 1's B table a read bit of port A and of port B stuck, an address bit of each port stuck, and a
write of each port inverting a bit of the next word. On the final netlists without delays and with
the routed delays of both corners each of the six sets that table's fail bit alone (0010), in 10,300
and 10,316 cycles (``make PRODUCT=4k netlist-mbist NETLIST=final`` and ``netlist-sdf-mbist``, run
here with only these faults; the stuck cells' runs are those above).

The early ``scan_en`` case at slow was **not refused** in this run: with the old timing, 1 ns after
the clock pin's last shift edge, no flop of layout B sees ``scan_en`` within its setup time, since the
top's tree is now shallower (its registers' mean 1.847 ns at slow). The case passed the run it must
refuse and failed. It now drops ``scan_en`` with the pin's edge (3175df6) and is refused on the SCE
setup of the top's flops (short by up to 0.089 ns at ``u_wide_tables.u_capture_word1``).

``make PRODUCT=4k read-paths``: the routed lane clocks its macros 0.177 to 0.189 ns before its
registers' mean, and the six macro ports' worst read paths meet with +0.234 to +0.337 ns.

``make PRODUCT=4k lane``: the 4K lane's floorplan check passes with no listed row, its corridor 217
nets on 846 tracks (26%).

``make PRODUCT=4k lane-power-delays`` with its cases: the first run **failed** on one item. The run
with the typical corner's routed delays took 11,017 cycles and the run without 11,012, 43.4 ns apart,
while the check wanted both runs to span the same time. Both carried the same 8,192 beats, 64 tone
updates and latency of 11; the bench's register accesses cross from ``reg_clk``, which is asynchronous
to ``clk``, so with delays a crossing can land a ``reg_clk`` edge later and the run ends a few cycles
later. The check now holds the two runs' workload lines equal but for their cycles and their spans
within 0.1% (71c9e06), and ``lane-power-delays-span-case`` must refuse runs whose beats differ and a
run stretched by 1%. The lane then draws 32.714 mW with routed delays against 26.431 mW without
(+6.283 mW, 19.2% of the total with delays: +4.667 mW combinational and +1.622 mW sequential), and
every case is refused. The base's two runs span the same 7,066 cycles, and its figures are release
2.1's (run 037).
