Run 004: the calibration engine's long path
===========================================

At placement (run 002) the top's worst path ran from the engine's phase counter through operand
selection, a shared 17x8 partial product and the sum adder, about 35 levels of logic, with +0.04 ns of
slack before the clock tree and wires. We split each product pair into four register stages (operand
choice, partial products, sum with dither, shift) and registered the dither and the add or subtract
choice one cycle early, so the phase counter no longer reaches the multipliers. The issue rate of one
tone every 6 cycles and the cycle in which each tone's words are written are unchanged (commit f9b41c2).

.. list-table::
   :header-rows: 1

   * - figure, top level
     - before
     - after
   * - engine worst slack, detailed placement, slow corner
     - +0.04 ns (``phase[0]`` to ``sum[18]``)
     - +0.58 ns (``held_valid`` to ``write_b[24]``)
   * - whole top, detailed placement
     - +0.04 ns
     - +0.25 ns
   * - cells, registers
     - 11,427, 2,281
     - 11,619, 2,379

The synthesis report still showed late paths of 30 to 40 levels, because synthesis aims at the full
period and turns spare time into area by building ripple adders. Aimed at 80% of the period, the top's
worst synthesis slack went to +1.21 ns for about 0.5% more area, so the synthesis script now does that.

The new worst path at the top is the MBIST comparator's expected data, one flop fanning out to 192
comparator inputs through a 17-buffer tree (+0.25 ns). It is left as it is until the clock tree and
routing show whether it needs a copy of that flop per comparator.
