Run 010: both levels signed off on the 291 um band
=================================================

The top's band grew from 225 um to 77 rows (291.06 um), which makes the die 3,140.16 by 2,041.2 um
(1.54:1), and global routing now keeps no overflow (commit 5ab8573). From that commit on, both levels
were built by make from committed files alone, with no hand edit, and the top routed with no violation
at its first detailed route. Whole sign-off runs of the lane and then the top, each with ``--record``,
found four things to mend. The last pair of runs, on commit 5b3c3b5, gave SIGNOFF PASS at both levels
(excerpts in runs/excerpts/iqc_lane-signoff-3.txt and runs/excerpts/maribo_iqc-signoff-3.txt). A
later ``make signoff`` on a clean checkout of commit e5bccf1 rebuilt both layouts with the same DEF
files, gave SIGNOFF PASS at both levels again, and passed the netlist and own checks, in 54 minutes
(runs/excerpts/make-signoff-clean.txt).

.. list-table::
   :header-rows: 1

   * - round
     - commit
     - lane
     - top
   * - 1
     - 5ab8573
     - every check passes, and the stale pending row of its record fails
     - 2 pins over the load limit, ``rebuffer4544/X`` 308.7 fF and ``rebuffer4176/X`` 306.8 fF
       (at most 300), and 8 pending rows with nothing left under them
   * - 2
     - 2beff41 (ECO stage, 15%)
     - SIGNOFF PASS
     - 1 pin over the slew limit, ``u_wide_tables.u_capture0.u_macro/A_ADDR[1]`` 0.6004 ns (at most
       0.5952); DRC (30 minutes), LVS and every other check pass
   * - 3
     - e0091e3 (slew margin 25%, bench checks for the mutant survivors)
     - SIGNOFF PASS
     - gate simulation fails from one of its three random start states in all 11 tests (stopped
       before DRC)
   * - 4
     - 5b3c3b5 (bench reset at power-up)
     - SIGNOFF PASS
     - SIGNOFF PASS

Round 1. The load misses were single ``sg13g2_buf_1`` drivers on 870 um nets across the band. The
routed repair judged them at 280 fF on the flow's extraction, under the limit, and it resizes a driver
only once the limit itself is broken, while sign-off reads the slow corner's wires with 12% more
capacitance. A new stage, ``flow/eco.tcl``, now follows the routed stage on both levels. It sizes up or
buffers every driver within a margin of its load or slew limit and routes again only the nets that
change. At 15% it resized 11 cells of the top and left the lane unchanged.

Round 2. The slew miss sat on a 64x64 macro's address pin, behind an ``sg13g2_inv_2`` whose input had a
1.2 ns slew from an ``sg13g2_inv_1`` driving 242 fF. The flow's extraction gave 0.486 ns at the pin, 18%
under the limit, where sign-off read 0.600 ns. Slew now keeps a margin of 25%. That resized 27 cells and
added 12 buffers at the top, and resized 5 cells in the lane, all at macro pins. The lane's timing views
changed with it, so the top was laid out again from its floorplan.

Round 3. The bench had gained checks for three mutant survivors: exactly one idle clock edge at each end
of ``BIST_EN``, and the exact MBIST run length with no update in flight (10,263 cycles). The routed top
then failed its gate simulation from one random start state, in every test, with lane 3's spur macro
seeing BIST operations right after the first reset. The bench held ``rst_n`` low from time 0. In a
two-state simulation a reset level that never changes is no edge, so flops behind a closed clock gate
kept their random start values, here the lane's BIST enables. The bench now runs the clock for four
cycles with ``rst_n`` high before the first reset, so the reset's fall reaches every flop. This was a
fault of the bench, not of the design: a real reset acts on its level.

.. list-table::
   :header-rows: 1

   * - figure (round 4)
     - iqc_lane
     - maribo_iqc
   * - setup slack, slow corner, func
     - \+1.044 ns
     - \+0.810 ns (``u_registers.table_select[3]`` to ``u_registers.core_rdata[20]``)
   * - setup slack, shift
     - \+3.243 ns
     - \+3.192 ns
   * - hold slack, fast corner
     - \+0.075 ns
     - \+0.047 ns
   * - clock latency, skew, slew (slow)
     - 1.165 ns, 0.088 ns, 52 ps
     - 1.704 ns, 0.201 ns, 57 ps
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (the lanes and SRAMs as checked black boxes)
   * - static IR drop, workload
     - 0.085%
     - 0.174% (2.09 mV)
   * - power, workload, typical corner
     - 22.3 mW
     - 105.3 mW for the block, 89.5 mW of it in the lanes and SRAMs
   * - logic cells, registers, cell area
     - 11,233, 1,321, 201,571 um2
     - 11,198, 2,380, 272,824 um2
   * - coverage, mutants
     - 99.5% lines, 97.1% branches; 100% and 100%
     - 99.6% lines, 99.2% branches; 96.7% and 90%

What sign-off notes and does not check. DRC ran without the density rules, and LVS treats the SRAMs as
the kit's black boxes. Drop is static, with ideal supplies at the level's own pin shapes. The workload's
activity comes from a simulation without cell delays, so glitch power is left out. The RTL check rests
216 of 5,035 compare points in the lane and 73 of 8,693 at the top on 20,000 random cycles, not on a
proof. The top's survivors 27, 94 and 107 change nothing that the ports, registers or macro pins show:
27 removes a clear that a full run has already left at zero, 94 skips a state that does what the next one
does, and 107 moves the BIST address while every enable is low. One lane run in the bench worktree
stopped after its bench line with no verdict and no exit status. Two reruns finished, and the cause is
not known.
