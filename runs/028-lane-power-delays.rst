Run 028: the lane's power with routed delays
============================================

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

Figures
-------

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

Checks
------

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

What was not checked
--------------------

All figures are for the typical corner and rest on the kit's typical SRAM views, so they are
estimates. Lane 0 alone was measured. The simulator filters pulses shorter than a cell's delay, as
the kit's cell models do, and we have not compared the glitch figure with a transistor-level run.
OpenSTA gives the SRAMs' read data outputs no switching power. Their wires are short, and at the
run's toggle rates they would add about 0.014 mW. The typical SDF is written to one place for
whichever netlists it is made from, so two lanes are compared one after the other, each with its
own ``POWER_BUILD``.
