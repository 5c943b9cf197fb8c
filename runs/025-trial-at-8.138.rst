Run 025: trial of both levels at 8.138 ns
=========================================

Release 2.0 is the 122.88 MHz grade of the block, a period of 8.138 ns against release 1.5's 8.68 ns,
with the same die, outlines and pins. Before any change to the floorplan we built both levels once at
the new period to see where it bites. The trial ran ``make layout`` with 8 threads at commit 50fe4bb:
the constraints, design descriptions, flow aims and checks at 8.138 ns, the MBIST fail bits shown with
done (design review T4), and the top's copies of the MBIST write data flop (T1). The lane was built
before the copies were in, which changes nothing in it. The layout took 4 min 33 s. Sign-off's
placement, slack, clocks, electrical, sdc and constrained checks were then run on both levels with
``--only`` into a folder of their own, and the own checks of flat timing, clock latency, transitions
and layout targets on those results.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup at global route, layout mode, slow
     - +0.45 ns
     - +0.72 ns
   * - setup and hold in the flow, routed and extracted
     - +0.27 / +0.08 ns
     - +0.10 / +0.04 ns
   * - sign-off setup (slow) / hold (fast)
     - +0.310 / +0.092 ns
     - +0.106 / +0.032 ns
   * - release 1.5, sign-off at 8.68 ns
     - +0.432 / +0.088 ns
     - +0.119 / +0.038 ns
   * - cells (spares included) and utilization
     - 201,447 um2, 55.9%
     - 279,465 um2, 55.9%
   * - release 1.5
     - 200,840 um2, 55.9%
     - 278,421 um2, 55.8%
   * - hold buffers
     - 1.30%
     - 1.32%
   * - worst transition, slow
     - 1.77 ns
     - 1.83 ns

Flat timing met setup and hold in every mode at both corners: setup +0.106 ns at slow in func,
capture and mbist, hold +0.032 ns at fast, shift setup +2.430 ns. The worst setup endpoint is in the
calibration engine's product (``u_engine.low1[5]``), then a table write data register
(``u_table_arbiter.tbl_wdata[2]``, +0.128 ns). The MBIST write data into the far 64x64 macro, the
top's worst path of release 1.5, no longer shows among the worst, since each macro has its own
flop. The lockup latches' paths into the next lane (design review T5) read +0.638 ns at slow in the
functional mode and +2.68 ns in shift. The lane's worst paths are the spur and A read data into their
capture flops (+0.45 ns at global route).

Clock latency passed: the four lanes' means stand 0.225 to 0.230 ns before the top's at slow (release
1.5: 0.202 to 0.282 ns), within 5 ps of one another (63 ps in release 1.5), and 0.097 to 0.098 ns
at fast.

The lane's routed repair recovered area down to the flow's margin of 0.1 ns: 693 cells made smaller,
0.5% of the cell area, with setup unchanged at +0.456 ns in the router's own reading, so the recovery
ran out of candidates before it reached the margin. The top fits at 55.9% with 421 um2 to spare.

What failed
-----------

Two of the own checks failed, neither on timing:

- Spare spacing at the top: ``FAIL  maribo_iqc spares: 16 groups of 16 planned, 4906 um2, 0 spares
  in use, every cell within 228.0 um of a group (farthest clkbuf_leaf_9_reg_clk), at most 215 um``.
  The groups stand in one row at the band's middle height, 186 um apart. A cell in the band's bottom
  row halfway between two groups is then about 93 + 128 um from both, and the ``reg_clk`` leaf buffer
  at (190.08, 3.78) is such a cell. Release 1.5 had passed at 208.7 um because no cell happened to
  stand there.
- Pin positions against release 1.5 (the new pin check, ``scripts/check_pins.py``): 312 of the 377
  signal pins stood elsewhere on their own edge, up to 93 um for ``in_data``, and 131 on another layer.
  The floorplan gave each group of pins a stretch of its edge and let the pin placer choose, and the
  placer chose afresh for the new netlist.

Fixes
-----

- The floorplan places every signal pin of the top from a list written from release 1.5's routed DEF
  (``flow/maribo_iqc/pins_release_1.5.txt``), on its layer, centre and size, and stops if the list and
  the design's ports differ in number.
- Each top spare group starts at its place in the row and moves to the middle of the cells nearest to
  it, measured along the wires' two directions, until no spot moves by a site. On the trial's
  placement that puts every cell within 192.8 um of a group with 16 groups, and within 213.4 um with
  13. The layouts that followed place their cells differently, and the released top has 14 groups
  with every cell within 204.3 um (run 026).

Not run here: sign-off's function, logic, layout and deck checks, and the netlist simulations. The
lane's timing views for the top were written by the flow as usual.
