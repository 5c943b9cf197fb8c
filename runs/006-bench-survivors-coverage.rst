Run 006: tests for the surviving mutants, coverage, and a lost update
=====================================================================

The bench gained a March C- order check in the macro models (every BIST operation against the
algorithm's order, port, word, direction and data), faults on one port's read data, and tests for the
cases left open in run 003: a register write swept across the engine's read and write of the same word,
``CAL_COUNT`` through its wrap at 65,536, ``STATUS.overflow`` from four-beat frames full of tones, a full
reload of one table through the register port, ``rst_n`` swept across a register read (9 of 32 points
had the acknowledge rise during the reset, with the data from before it), ``rst_n`` in mid-MBIST, and
``TONE_COUNT`` below the length of the list (commit f23da09).

.. list-table::
   :header-rows: 1

   * - mutant draw
     - all, before
     - all, after
     - control, before
     - control, after
   * - seed 0
     - 27 of 30
     - 29 of 30
     - 14 of 20
     - 17 of 20
   * - seed 1
     - 26 of 30
     - 30 of 30
     - 17 of 20
     - 18 of 20
   * - seed 2
     - 27 of 30
     - 29 of 30
     - 15 of 20
     - 18 of 20

Coverage over all runs is 99.6% of lines (718 of 721) and 99.1% of branches (348 of 351) with no
exclusion. The ten runs take 11.1 s in Verilator and about 40 s in the four-state simulator.

The survivors left change nothing that a test can observe in zero-delay simulation or that the
specification fixes: the March controller's read enable stuck on during writes (the macro writes
through, but those cycles are never compared), the cycle in which a run ends (two mutants move it by
about 2 cycles), the RISE state's case match and an address bit that changes only while no enable is
high, ``BIST_EN`` held a few cycles longer with every enable low, a clock inverted at a BIST clock gate
(a half-cycle shift, which only timing analysis sees), and two on the sampling of the register port's
held fields, which cannot change while the core uses them.

The new test ``same_word`` found a fault. With frames of 5 or 6 beats and one tone, the next frame's
record of the same word was read before the first update was written, the stale word was written back
and the first update was lost (4 of 22 words; frame lengths 7 to 15 were fine). The specification said
that two updates never touch one word, which holds only within a frame. The engine now holds such a read until the
write in flight has been issued (commit 043949e), which costs that round 2 cycles, and the test is in the
run list. With the old engine it lost 4 of 22 words, with the new one none, and the issue schedule of
every other test is unchanged cycle for cycle.
