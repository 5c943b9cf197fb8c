Run 001: lane trial synthesis and the image-coefficient width
=============================================================

We synthesized ``iqc_lane`` alone at the slow corner (1.08 V, 125 C) with the lane SDC, the kit's
technology LEF for wire estimates and four threads, at three values of ``IMAGE_COEF_WIDTH``, to choose
the width that comes nearest the planned 16,000 cells a lane. The RTL was that of commit 2fd70e0.

.. list-table::
   :header-rows: 1

   * - IMAGE_COEF_WIDTH
     - cells (three macros included)
     - flops
   * - 10
     - 9,887
     - 1,297
   * - 12
     - 10,463
     - 1,309
   * - 14
     - 11,006
     - 1,321

Every width lands well below the estimate, because the eight products map to compact trees. The width
is set to 14, the nearest, and no logic is added to reach a size. At 12 the standard-cell area was about
151,300 um2. 1,321 flops over 12 lane scan segments give about 110 flops a segment, under the limit of
149.

Timing on the netlist without wires: the worst path is the A macro's read data into its capture flop
(1.19 ns of slack, read data at 6.89 ns); the B product path had 2.05 ns and the A products 2.53 ns.
The crossings between the lane's two bands were not timed, since there was no floorplan yet.
