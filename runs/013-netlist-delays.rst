Run 013: MBIST and scan capture with routed delays
==================================================

The MBIST run, clean and with a stuck cell in each of the 15 tables, and the scan capture check ran on
sign-off's netlists of both levels with the routed delays of each corner: ``make netlist-sdf
netlist-sdf-cases SDF_CORNER=slow`` and the same with ``fast``, two simulator threads a run. The layouts
are those at the die area goals (commit 79e1c97). The lane's files are its sign-off output, and the
top's are the netlist and extraction that its sign-off run had written before that run ended. OpenSTA
writes each corner's SDF from the flat netlist and both levels' SPEF in 30 seconds, and each
simulation takes 30 to 45 seconds. Lines from the runs are in runs/excerpts/netlist-delays.txt.

The runs were made again on the final layouts, with the 3.36 um channels and the re-stitched chain 15
(commit 5bba45e, the top's sign-off run of run 012). The table gives that run; the figures of the first
run, on the abutted layout of commit 79e1c97, are in the text. The re-stitched chain feeds
``u_reg_port.u_busy_sync.first`` from a ``reg_clk`` flop, and its first-stage violations then matched
the SCD limit as well as D's, which the judge could not tell apart. The accepted list now takes SCD
with D and SCE for a synchronizer's first flop.

.. list-table::
   :header-rows: 1

   * - run
     - slow (SDF maximum)
     - fast (SDF minimum)
   * - MBIST, clean
     - pass, 10,298 cycles to the done read-back
     - pass, 10,298 cycles
   * - MBIST, one stuck cell in each table
     - each of the 15 fail bits alone
     - each of the 15 fail bits alone
   * - scan capture, SRAM outputs unknown
     - pass on 16 chains, no unknown loaded
     - pass on 16 chains, no unknown loaded
   * - timing check violations in an MBIST run
     - 122: 87 before the first clock edge at 34.72 ns, under reset, and 35 in synchronizers
     - 13, in synchronizers
   * - timing check violations in capture
     - 90, on the D pins of the command flops, all in shift
     - 3, in synchronizers
   * - bad case, table A of lane 2 read at 9.5 ns
     - refused, fail bits 0040
     - refused, fail bits 0040
   * - bad case, a 45 ns setup time on one scan input
     - refused, 477 violations on that flop
     - refused, 477 violations on that flop

Every cell, path and timing check of the SDF was applied. Only wires into the top's output pins of
under a picosecond were not: 18 of 173,608 at either corner. In the first run the clean MBIST took
10,298 cycles at the slow corner and 10,300 at the fast one, the slow MBIST run had 66 violations
under reset and 28 in synchronizers, and capture at the slow corner had 205 on the command flops' D.

The first runs kept the simulator's own treatment of the SRAM models, which times a module without a
specify block at its pins. It applied the read paths and the wires but dropped the 17,660 checks that
carry an access condition, which are every address, data, mask and enable check of the 15 macros. The
models now carry specify blocks with those conditions, and every check applies. The kit's timing views
also give the read access time only from ``A_CLK`` and ``B_CLK``. In MBIST operation the macro reads
on its BIST clock pins, which other leaf buffers of the same clock drive, so the read data changed with
no delay wherever the BIST pin saw the edge first. The SDF now copies each read path to the BIST clock
pin.

The violations that remain are accepted for written reasons (tests/netlist/sdf_accepted.txt). The
synchronizers' first flops sample a signal of the other clock, by design. The violations of the slow
MBIST run's first clock edge come from nets settling from unknown through the delays while ``rst_n`` is
low, and none falls later. In shift the kit's scan flop model checks D, although the flop loads SCD.
The judge names the pin of each violation by its limit in the SDF and accepts D only away from the
capture edge.

Those D violations show a hazard of their own, though. They are on ``command_write``,
``command_address`` and ``command_data`` in the register block, on ``clk``, whose D comes from the
register port's held request fields on ``reg_clk``. The scan bench pulses both clocks at the same edge,
and at the slow corner the new request reaches D about 0.23 ns before the command flops' clock:

::

    $setup D of u_registers.command_write$_DFFE_PP_ (sg13g2_sdfrbpq_1) short by 0.103 ns

The constraints cut the hold check of every crossing between the two clocks, so no timing run sees
this. No violation fell on this run's capture edge, and capture passed. A capture pulse given
to both clocks at once can load the new request into the 45 command flops, so the integration notes ask
for the two clocks to be pulsed in separate capture cycles, or for those flops to be masked.

The capture case first gave lane 1's ``beat_bin[0]`` its output 39.95 ns after its clock, so that the
bit would reach ``beat_bin[1]`` just ahead of the next edge. Neither corner refused it. With its
negative hold limit the flop checks SCD only in a window of 77 to 110 ps before the edge at the slow
corner (setup 0.331 ns and hold -0.254 ns for a rising SCD) and of 29 to 39 ps at the fast one, and
the arrival missed both. The recipe now raises that flop's setup
time on SCD to 45 ns, past the 40 ns period, and both corners refuse it. Both capture cases in the
excerpt are from that recipe.

Not covered: the delays leave out each lane's side of the nets that cross its boundary (at most 12 fF,
except 64 fF on ``test_mode``), as flat timing does, and apply no OCV derating. Checks only report, so a
violation fails the run through the judge and never turns a flop unknown. Scan shift with delays was not
run as a check of its own, although every capture run shifts its load and unload through all chains.
