Run 028: power of release 2.0 by window, the baseline of release 2.1
=====================================================================

Release 2.1 is judged on the block's power while beats stream, and every figure of it is set against
release 2.0 measured the same way (the architecture plan, section "Power and area recovery (release
2.1)", and its design review, items U1 and U2). This run measures release 2.0's signed-off netlists by
``make power-windows`` at commit 042f4c2, on the clean-checkout build of run 027 (d92db88). No layout or
sign-off run was made again.

The windows
-----------

The workload run of the locked bench (``+test=workload``, 8.138 ns) lasts 57,507.177 ns. The frames run
from the cycle of the first beat with its frame start at a level's pins to the last cycle with a valid
result, read by a monitor beside the bench (``tests/netlist/frames_monitor.sv``) from the workload on
the final netlists of both levels. The rest is the run before and after the frames, two intervals that
we join by energy. The monitor's run ends at the time that sign-off's workload gives, and the RTL gives
the same windows.

.. list-table::
   :header-rows: 1

   * - level
     - frames, ns
     - cycles
     - before, ns
     - after, ns
   * - lane (``bin_valid`` and ``bin_frame_start`` to ``res_valid``)
     - 10,729.953 to 44,128.305
     - 4,104
     - 10,729.953
     - 13,378.872
   * - top (``in_valid`` and ``in_frame_start`` to ``out_valid``)
     - 10,713.677 to 44,136.443
     - 4,107
     - 10,713.677
     - 13,370.734

The frames take 58.1% of the run at the top. The lane's frames start two cycles later and end one cycle
earlier than the top's, behind the distributor and ahead of the merge.

How sign-off takes a window
---------------------------

Each window is a sign-off run with ``--only power`` of a configuration that includes the release's own
and adds ``from_ns`` and ``to_ns``. The lane runs first, then the top with each lane at the lane's
figure for that window. We found by trial what sign-off accepts:

- A window given through ``[vars]`` and ``-D`` is text, so ``from_ns = "$from"`` is taken as the name
  of a figure and refused (``power.from_ns must be a time within the run's 57507 ns, or the name of a
  FIGURE that the run prints``). The windows are therefore written into configurations generated from
  ``signoff/power/*.toml.in`` by ``scripts/power_windows.py``.
- Including ``signoff/iqc_lane.toml`` or ``signoff/maribo_iqc.toml`` and adding ``[power]`` is
  accepted. The run's ``workload_ns`` is then the window's length, with the note ``activity is counted
  from 10730 to 44128.3 ns of the run's 57507.2``.
- The top does not read a lane run whose verdict is PARTIAL, whatever that run is named. With the
  lane's report pointed at such a run, the top's note was ``the power of iqc_lane is only what Liberty
  and power.macro_mw state``, and the lanes counted 0 mW (13.27 mW for the block over a 1 us trial
  window, against 107.94 mW with the lanes at their sign-off run).
- ``power.macro_mw.iqc_lane`` replaces the lane's own run, even where the report is a whole run that
  passed (52.60 mW over the same trial window, 13.27 mW of the top's cells and macros and 4 x
  9.833 mW). The top's
  configuration therefore sets it from the lane's run of the same window.
- The top's per-instance table lists each lane at 0 W in every run, sign-off's own included. The
  summary checks instead that ``macro_power_mw``, less the 64x64 macros' rows, is four times the
  lane's figure for the window. It is, in all four windows.

Results
-------

The whole run is sign-off's own (``build/signoff/NAME/report.json``), the windows are the runs in
``build/checks/power/runs``, and the units come from each run's ``power/instances.tsv`` and
``layout/final.v``. Typical corner, mW:

.. list-table::
   :header-rows: 1

   * - figure
     - whole run
     - frames
     - rest
     - before
     - after
   * - lane, each of four
     - 23.666
     - 33.295
     - 11.147
     - 9.750
     - 12.267
   * - top, own instances
     - 17.501
     - 20.794
     - 13.900
     - 13.223
     - 14.443
   * - top, 64x64 macros
     - 0.379
     - 0.549
     - 0.143
     - 0.175
     - 0.114
   * - block
     - 112.165
     - 153.975
     - 58.490
     - 52.225
     - 63.510
   * - lanes' share of the block
     - 84.4%
     - 86.5%
     - 76.2%
     - 74.7%
     - 77.3%
   * - block energy, nJ
     - 6,450.3
     - 5,146.3
     - 1,408.7
     - 559.5
     - 849.2

While beats stream the block draws 154.0 mW, 37% above the whole run's figure. By class (clock,
sequential and combinational cells and macros, of which the internal, switching and leakage power):

.. list-table::
   :header-rows: 1

   * - class
     - lane, whole
     - lane, frames
     - lane, rest
     - top, whole
     - top, frames
     - top, rest
   * - clock
     - 2.644
     - 2.644
     - 2.644
     - 4.020
     - 4.135
     - 3.862
   * - sequential
     - 8.612
     - 10.284
     - 7.115
     - 10.993
     - 12.781
     - 9.483
   * - combinational
     - 4.375
     - 6.780
     - 1.041
     - 2.109
     - 3.330
     - 0.415
   * - macro (at the top, with the lanes)
     - 8.036
     - 13.587
     - 0.347
     - 95.043
     - 133.730
     - 44.730
   * - internal
     - 18.499
     - 26.029
     - 8.888
     - 12.223
     - 13.766
     - 11.050
   * - switching
     - 5.164
     - 7.263
     - 2.256
     - 5.275
     - 7.025
     - 2.846
   * - leakage
     - 0.003
     - 0.004
     - 0.003
     - 0.004
     - 0.004
     - 0.004

The lane's clock costs the same in every window, since nothing in it is gated, and between frames its
flops still draw 7.1 mW. The three 512x32 macros take 4.54 mW each while beats stream and 0.12 mW each
between frames.

By unit, the largest lines:

.. list-table::
   :header-rows: 1

   * - unit
     - whole
     - frames
     - rest
   * - lane ``u_datapath``
     - 9.505 (40.2%)
     - 12.894
     - 5.372
   * - lane, each 512x32 macro
     - 2.66 to 2.69
     - 4.50 to 4.54
     - 0.11 to 0.12
   * - lane clock tree
     - 2.640 (11.2%)
     - 2.640
     - 2.640
   * - lane's own port registers and logic
     - 1.871 (7.9%)
     - 2.201
     - 1.529
   * - lane ``u_north`` (B and spur capture and control)
     - 0.942 (4.0%)
     - 1.181
     - 0.700
   * - top ``u_distributor``
     - 4.771 (27.3% of the top's own)
     - 6.232
     - 3.080
   * - top clock tree
     - 4.016 (22.9%)
     - 4.130
     - 3.858
   * - top's own registers and logic (output merge)
     - 1.617 (9.2%)
     - 2.357
     - 0.686
   * - top ``u_capture``, ``u_table_arbiter``, ``u_wide_tables``, ``u_registers``
     - 1.441, 1.380, 0.893, 0.841
     - 1.533, 1.519, 0.899, 0.877
     - 1.472, 1.269, 1.040, 0.837
   * - top ``u_engine``, ``u_matcher``
     - 0.796, 0.582
     - 1.253, 0.619
     - 0.177, 0.607

A cell with a hierarchical name goes to the first level of its name, and a register without one to its
level's own line. Other cells go to the clock tree when every register or macro that they reach through
unnamed cells is reached at its clock pin, else to the units of the registers and macros they feed,
shared by number, else to those of the registers that drive them. In the lane's whole run that placed
11,449 cells (4.25 mW) by what they feed, 167 cells (0.12 mW) by what drives them and 224 as the clock
tree (2.64 mW, sign-off's clock figure 2.644). At the top 3 cells were left unattributed, with no power.

The 1% check fails
------------------

At each level the frames and the rest, weighted by their lengths, must give the whole run within 1%.
They do not::

  FAIL  iqc_lane: frames and rest weighted 24.010 mW, whole run 23.666 mW, +1.453% (limit 1%)
  FAIL  maribo_iqc, the block: frames and rest weighted 113.985 mW, whole run 112.165 mW, +1.622% (limit 1%)
  FAIL  maribo_iqc, own instances: frames and rest weighted 17.907 mW, whole run 17.501 mW, +2.318% (limit 1%)

The windows do cover the run. Their lengths add up to it, and the switching, clock and combinational
power and the lane's macros add up to the whole run within 0.02%. The whole excess is the internal power
of the flops, +0.344 mW in the lane (+4.0% of its sequential power) and +0.406 mW in the top's own cells
(+3.7%), with the lanes' part four times over in the block. The cell library gives a flop's internal
power at its clock pin for each state of its data input and output (for instance ``D*RESET_B*!SCE*Q``),
and sign-off weights these by the window's average probability of each signal, taken as independent.
Over the whole run the frames and the idle stretches are averaged together, which gives the flops a mix
of states that neither window has. Leakage, also taken from the average state, moves by 0.15% in the
lane and 0.27% at the top, of about 4 uW. Two lane runs over the two halves of the frames gave 33.327
and 33.275 mW, within 0.02% of the frames' 33.295 mW, so windows of one kind of traffic do add up.

The check is kept at 1%, and ``make power-windows`` ends with ``3 checks failed``. Since the miss lies
in sign-off's power model and not in the windows, it stands in the pending list with a reason that marks
it as a fault of the tool, and the per-class lines of the summary stand in for the check. ``make power-windows-case`` runs the block's frames
with each lane at its whole-run figure, the mistake that U2 names, and the check refuses it with the
block 18.3% below the whole run and the lanes counted at 94.664 mW instead of 133.181 mW.

Commands
--------

``make power-windows THREADS=4 CHECK_THREADS=4`` (six power runs of about a minute each, then the
summary in ``build/checks/power/summary.txt``) and ``make power-windows-case``. The trial
configurations of the section on how sign-off takes a window, and the two half-frame runs, were run by
hand in ``build/checks/power/trial``.

The lane with routed delays
---------------------------

Sign-off figures the lane's power from a workload run without cell delays, so a net that settles
through several values in a cycle is counted once at most. Release 2.1 may restructure the lane's
complex products, and we take such a change only if the lane's power with routed delays falls too.
``make lane-power-delays`` measures it. The locked bench's workload runs on sign-off's routed
netlists of both levels, once with the typical corner's SDF and once without delays, and each run
writes lane 0's activity by net over the whole run. OpenSTA then reports the routed lane's power at
``typ_1p20V_25C`` with the lane's typical extraction, once for each activity.

This run measured release 2.0 (d92db88) from its sign-off outputs, with at most four threads. The
SDF took 15 s, the run with delays 592 s, the run without delays 12 s and the two power reports
10 s. Both bench runs ended in ``BENCH PASS`` after 7,066 core cycles.

Figures with and without delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group (mW)
     - with routed delays
     - without delays
     - sign-off, without delays
   * - sequential
     - 9.850
     - 8.554
     - 8.612
   * - combinational
     - 8.127
     - 4.341
     - 4.375
   * - clock
     - 2.644
     - 2.644
     - 2.644
   * - macro
     - 8.025
     - 8.024
     - 8.036
   * - total
     - 28.646
     - 23.563
     - 23.666

Without delays we read 0.10 mW (0.4%) less than sign-off. Both runs take the same workload's
activity without delays, but ours is a four-state run of the routed top as well as the lane, and 269
of the lane's nets stay unknown over the whole run. They are the BIST registers whose clock is
stopped and the logic behind them, which we count as never toggling.

With delays the lane draws 5.08 mW more, 17.7% of its total. The nets of lane 0 switch 44.0 million
times in the run against 23.0 million without delays. The added transitions are all on nets that
synthesis or the router named. Register outputs and the other nets with RTL names switch as often
as without delays (217 fewer transitions in all), so the excess is glitching in the combinational
logic. It costs 3.79 mW in the combinational cells and 1.30 mW in the flops, whose
data and scan inputs see the same glitches. The clock tree switches exactly as often in both runs,
and so do the SRAMs' clock and enable pins, which registers drive. Clock and macro power therefore
do not change.

The SRAMs draw what the kit's typical Liberty gives them. Each rising edge of a port's clock costs the
energy of the access that the port's enables select (36.0 pJ for a read, 42.3 pJ for a write), and
OpenSTA weighs each access by the share of the run in which its enables are high. It treats the
enables as independent. This costs little here, because the read ports are enabled in one long
stretch for the frames (``A_REN`` high and ``A_WEN`` low throughout, ``A_MEN`` high for 58% of the
run). Port B, which carries the table port's accesses, is enabled for 0.5% of the run in the tables
A and B and for less in the spur table, so its share is small, whatever the weighting.

Checks of the delays run
~~~~~~~~~~~~~~~~~~~~~~~~

The run with delays applied every cell, path and wire of the SDF but two wires into output pins of
under a picosecond. The 17,664 conditioned checks of the 15 SRAMs were not applied, because the
bench's own SRAM models are timed at their pins. Of its nine timing check violations, five fell
under the bench's reset before 105.8 ns and four on the first flop of the register port's request
synchronizer, which the netlist runs accept.

::

    annotated: 69132/69132 cells, 263710/263710 paths, 177595/177597 wires, 133753/151417 checks
    timing checks: 9 violations, 5 before 105.794 ns, 4 accepted, 0 failing
    pass  delays: activity of 13676 of 13676 nets (100.0%) and 47830 of 48204 pins (99.2%), at least 95%, 268 nets unknown all run, 0 not in the lane
    pass  delays: run of 57507.177 ns, workload of 7066 cycles (57503.108 ns), within one period
    pass  delays and no-delays: runs of 57507.177 and 57507.177 ns

The 374 pins without activity are the lane's 148 output ports and its clock port, whose nets take
their activity at the driver and from the clock, and the 225 open outputs of the spare cells. Both
runs span the 57,507.177 ns of sign-off's workload.

``make lane-power-delays-case`` keeps only the nets with RTL names in the activity with delays, as a
run of the RTL would give it, and the power run refuses it (1,473 of 13,676 nets, 10.8%).
``make lane-power-delays-sdf-case`` takes every path and wire out of the typical SDF, and the run is
refused for having no delays (``the SDF applied 0 paths and 0 wires``).

What the delays run leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are for the typical corner and rest on the kit's typical SRAM views, so they are
estimates. Lane 0 alone was measured. The simulator filters pulses shorter than a cell's delay, as
the kit's cell models do, and we have not compared the glitch figure with a transistor-level run.
OpenSTA gives the SRAMs' read data outputs no switching power. Their wires are short, and at the
run's toggle rates they would add about 0.014 mW. The typical SDF is written to one place for
whichever netlists it is made from, so two lanes are compared one after the other, each with its
own ``LANE_POWER_BUILD``.

Not run
-------

Sign-off's activity comes from a run without delays, so glitches are counted in no window; the lane
with routed delays is measured below over the whole run only. The typical corner alone was measured, as
sign-off measures power. The frames at the top run three cycles longer than the lanes' frames that the
top adds to them, and the rest three cycles shorter.
