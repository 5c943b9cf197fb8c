Run 017: bench, proofs and own checks after release 1.0
=====================================================

Release 1.0 left five weaknesses of the verification unsettled and two own checks with a known flaw.
This run settles what could be settled, on the RTL of release 1.0 (the RTL is unchanged). Every new
check was run on a bad input and refused it. Figures are from the commands named, on an 8-core share of
the build machine.

Bench log after a model error
-----------------------------

The SRAM models and the BIST guards raised ``$error`` but the bench's last line did not count it, so a
four-state run could end in ``BENCH PASS`` with exit status 1. The models and guards now count their
errors in ``tb_macro_pkg``, and the bench's last line reads ``BENCH FAIL (N errors in the bench, M in the
macro models)`` when either count is above zero. The simulator also stops at the first error of a bench
run, so that an assertion inside the RTL ends the log on a failure line too.

``make sim-model-error-case`` runs the workload test with a copy of the 512x32 model whose same-word check
fires on every update (``tests/cases/model_error_same_word.sed``). Before the fix that run ended on
``BENCH PASS`` after 256 model errors. Now it ends non-zero with the simulator's error line as the last
line, and the target prints "refused, as it should be".

Tables loaded through the register port alone
---------------------------------------------

The new test ``register_load`` calls no preload. It writes all 12 lane tables (6,144 words) through
``reg_*``, checks that ``TBL_INDEX`` wrapped after each table, writes the reference list, ``TONE_COUNT``
and ``CTRL``, replays the reference model's beats with calibration running and compares every output
beat and ``CAL_COUNT``, and then reads back both capture words (256 reads) and all 12 tables (6,144
reads). The vector generator now also writes the final tables and capture buffer. The test runs 266,296
cycles (109,065 of them the load), 8.4 s in the four-state simulator and 2.0 s in Verilator, so it is one
of the bench runs that sign-off makes and CI runs. A scratch copy with one written word changed (lane 2,
table B, word 300) failed with four output mismatches and the read-back mismatch.

Mutant survivors 27, 94 and 107
-------------------------------

``make mutant-proofs`` applies each survivor's change to one instance of a copy of the RTL, synthesizes the
smallest unit that holds it and proves it against the unit's original RTL with the equivalence tool, from
reset with ``scan_en`` held low. A unit's clock and reset are the lane's own pins and the proof holds for
any value at its other inputs, so it carries over to the lane and to all four lanes at the top.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - result
   * - 27
     - ``element`` not cleared in IDLE
     - proven equal on ``iqc_lane_north`` (exit 0, 2.6 s): ``element`` is already 0 in every reachable
       state outside RISE and TEST
   * - 94
     - IDLE goes to TEST without ``start``
     - proven equal on ``iqc_lane_north`` (exit 0, 2.7 s): the march's clock gate does not tick in IDLE
       unless ``start`` is high, and RISE and TEST drive the same outputs. With ``scan_en`` free the
       proof fails, as it should
   * - 107
     - ``word[0]`` set in the branch that issues nothing
     - not equal: the A table's ``BIST_ADDR[0]`` differs after a full march (exit 1, frame 20,490).
       Proven equal (exit 0) once the address is compared only while ``BIST_EN`` and that port's
       ``BIST_MEN`` are high, the only time the macro reads it
   * - bad cases
     - draw mutant 2 on the lane's BIST unit, and an address fault on 107's unit
     - both proofs fail (exit 1), as they must

A whole-lane proof of 27 ended undecided after 788 s, which is why the proofs run on units. Mutant 107
stays a survivor: it changes macro pins that the macro ignores, and no test of the specification can
see it.

Compare points left to random cycles
------------------------------------

Sign-off's RTL check rests 216 lane points and 73 top points on random cycles. All of them are upper
product bits (``ai_xi``, ``ai_xr``, ``ar_xi``, ``ar_xr`` [4:31] and ``bi_vi``, ``bi_vr``, ``br_vi``,
``br_vr`` [4:29] in the lane; ``u_engine.high0`` [7:24], ``high1``, ``low0``, ``low1`` [7:22] and seven
bits of ``sum`` at the top), which synthesis builds as radix-4 product trees that sign-off's solver
cannot decide. ``make product-proofs``:

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - the lane's synthesized netlist, register by register (1,323 register pairs)
     - equal, exit 0, 6.7 s: all 216 lane points proven
   * - the top's synthesized netlist from reset, at its ports and the pins of its macros and lanes
     - equal, exit 0, 4.2 s
   * - the engine synthesized alone, register by register
     - equal, exit 0, 8.4 s
   * - bad case: one nand inside ``ar_xr[20]``'s product turned into a nor
     - different (``tap_result[5]``), exit 1: refused

The top's 73 points are therefore proven inside a proof from reset and on the engine alone, not register
by register in the top's own netlist. The equivalence tool refuses that pairing: the top's clears pass
through the reset synchronizers' ``test_mode`` choice, and eight dead bits of ``held_b`` and
``return_b_word`` have no partner.

The top's proof start
---------------------

With two clocks the equivalence tool silently ignored a count of reset ticks, so the top's proof started
from reset with no tick of any clock. ``tools/equiv.sh`` now asks, for a design with several clocks, for
one tick of ``clk`` and then one of ``reg_clk``, and a proof that still reports no tick fails. Two ticks of
``clk`` are refused by the tool for two clocks, and its one start that allows them compares nothing in
the reset rounds, a weaker claim, so the top keeps one tick of each. Hand-off proofs: lane equal in 5.7
s, top equal in 5.0 s; ``make handoff-check-equiv-case`` still refused.

Flat timing annotation
----------------------

The flat timing check read each lane's SPEF before the top's. OpenSTA joins a lane file read under its
instance path onto the top's net at the lane pin, while the top's file replaces what a net held, so 1,107
drivers across the lane boundaries kept the wires of one level only (``u_lane2/output3022/X`` drove 2 fF
instead of 107 fF: 0.10 ns instead of 0.57 ns). The check now reads the top's file first and the lanes'
after it, before and after the constraints, and fails on any partly annotated driver or any unannotated
driver with a load. Its bad case cuts the lane's clock nets from the lane's SPEF and is refused (4
drivers partly annotated). The view check and the SDF writer read in the same order now. On the release
1.0 layouts the worst setup slack through a lane boundary fell from 1.490 to 0.758 ns and the worst hold
rose from 0.095 to 0.136 ns; the overall worst slacks did not move.

The same runs now list each level's worst transition and load in every mode (``make check-slew``).
On the release 1.0 layouts 14 repair buffers that drive nothing were found, 2 at the top and 3 in each lane (``rebuffer52``,
``rebuffer53``, ``u_laneN/rebuffer17``, 18, 22). They have no wire to extract and are counted, not failed.

The lane run that stopped with no verdict
-----------------------------------------

A lane sign-off run of the bench and mutants, started as one command with the top's run on 20 December,
stopped after its bench line with no verdict. Its folder was emptied by the rerun at 21:00, so only file
times remain. The kernel log has no out-of-memory kill and no crash in that hour, no other run wrote its
folder, and no Verilator build ran between 20:36 and 20:53. The run should have ended at about 20:47:45,
and 600 s after the pair's start falls inside the lane's mutant step, so the most likely cause is a time
limit or a kill of the whole command from outside. That is not proven. Every rerun since has a folder and
log of its own.
