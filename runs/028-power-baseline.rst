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

The check is kept at 1%, and ``make power-windows`` ends with ``3 checks failed``. Whether the review's
test should be restated for this effect is open. ``make power-windows-case`` runs the block's frames
with each lane at its whole-run figure, the mistake that U2 names, and the check refuses it with the
block 18.3% below the whole run and the lanes counted at 94.664 mW instead of 133.181 mW.

Commands
--------

``make power-windows THREADS=4 CHECK_THREADS=4`` (six power runs of about a minute each, then the
summary in ``build/checks/power/summary.txt``) and ``make power-windows-case``. The trial
configurations of the section on how sign-off takes a window, and the two half-frame runs, were run by
hand in ``build/checks/power/trial``.

Not run
-------

Sign-off's activity comes from a run without delays, so glitches are counted in no window (U5 asks a
separate script for that, which this run does not give). The typical corner alone was measured, as
sign-off measures power. The frames at the top run three cycles longer than the lanes' frames that the
top adds to them, and the rest three cycles shorter. The run table in the runs index has no row for
this run yet.
