Run 009: first full sign-off of the top
=======================================

The top was taken through scan stitching, its clock trunk, global and detailed routing and GDS merge with
the routed lane's abstract and timing views, and the sign-off command ran on it whole. The detailed
route of the 225 um band stopped at its 30-minute limit with violations left, and the run was made on
the route as it stood, to learn every class of violation (flow of commit 8685ff9).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - lines from the report
   * - lock, design, size, structure, bench, coverage, placement, grid, crossings, parasitics, corners,
       macros, constrained, clocks, exceptions, mutants
     - pass
     -
   * - routing, lvs
     - fail
     - 2 shorts: ``net871`` to ``u_distributor.bin_data[65]`` on Metal5 and ``clknet_0__00795_`` to
       ``net1727`` on TopMetal2, over the middle 64x64 macro
   * - antenna
     - fail
     - 245 nets over the ratio, worst 7,334 on TopMetal2 at ``in_data[101]``; the route stopped before
       its antenna cure
   * - slack
     - fail
     - setup -0.521 ns at the slow corner, 10 of 5,760 endpoints, ``u_registers.command_data[11]`` to
       ``u_table_arbiter.tbl_wdata[107]``
   * - electrical
     - fail
     - 27 pins over the slew limit (worst 2.90 ns against 2.51) and 73 over the load limit (worst 413 fF
       against 300, ``u_distributor.bin_image[80]``)
   * - equiv, rtl
     - fail
     - 12 lane scan inputs driven by top flops, which the flow put in front of the lanes; 105 engine
       registers undecided behind them
   * - sdc
     - fail
     - ``scan_out`` budgets outside shift not stated in the configuration
   * - gatesim, power, ir
     - fail
     - the bench required ``scan_out`` low in functional mode (``scan_out 2000 in functional mode``),
       which the interface description no longer states
   * - drc
     - running when this record was written
     -

The causes and what followed. The band of 225 um does not route above the middle 64x64 macro, where the
Metal5 straps and the lanes' pins crowd the wires; a trial with a 290 um band routed clean, so the band
grows, which keeps the die near 1.6:1 (3,140 by about 2,040 um). Timing repair, electrical repair and
the antenna cure all come after a closed route, so the slack, electrical and antenna misses are left to
that run. The flow now puts the top's spare flops at the tails of the lane chains, behind lane 3's
lockup latch, so no top flop drives a lane's scan input, and the configuration states the scan output
budgets. The bench no longer compares ``scan_out``. Every miss is listed in signoff/pending.

This layout cannot be rebuilt exactly from a commit. The routing stage stopped on its own violation
check, so its DEF was copied and its GDS merged by hand, and 4 buffer instances that had the same name as
their nets were renamed in that DEF, since the sign-off command's netlist reader refused them; the stage
script has since been corrected. The top's global route was also allowed to keep overflow. With a 290 um
band (die 3,140 by 2,041 um, 1.54:1) the same flow routed the top with no violation, setup +1.09 ns at
the slow corner and hold +0.06 ns at the fast corner, in a trial that was not signed off.
