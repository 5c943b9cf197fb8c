Run 032: the base product against release 2.1, byte for byte
=============================================================

From release 3.0 both products come out of one source, so every edit to a file that the base builds
from could give the base a new layout. The base must stay release 2.1: the same synthesized netlists,
instance names included, and so the same DEFs. ``make base-identity`` takes release 2.1's files from
git (commit 4c7d405) into ``build/release-2.1``, builds both levels there with release 2.1's own
Makefile, builds the base from the checkout, and compares each level's ``synth.v``, ``6_spares.def``
(placed, with spares) and ``final.def`` with ``cmp``. It prints one line a file and fails on any
difference.

This is its first run on the shared source, commit d5fca85: the RTL that takes the FFT size from
``iqc_product.svh`` (4036527 to 62a5cda), synthesis and equivalence scripts that take the product's
defines, and the Makefile's product switch (eb0195d). It was made with ``make -j 2 THREADS=4
base-identity``.

Result
------

.. list-table::
   :header-rows: 1

   * - level
     - file
     - size (bytes)
     - against release 2.1
   * - iqc_lane
     - ``synth.v``
     - 1,378,201
     - same
   * - iqc_lane
     - ``6_spares.def``
     - 3,521,039
     - same
   * - iqc_lane
     - ``final.def``
     - 17,001,745
     - same
   * - maribo_iqc
     - ``synth.v``
     - 1,411,368
     - same
   * - maribo_iqc
     - ``6_spares.def``
     - 4,049,432
     - same
   * - maribo_iqc
     - ``final.def``
     - 22,849,758
     - same

The shared RTL changed every input stamp of the base's synthesis, so both levels were synthesized and
laid out again from the checkout, which took 2 min 40 s. Release 2.1's own build in its folder took
2 min 25 s the first time and is kept for later runs.

Before the target existed, the base was built from fdfbeaf (release 2.1's source with the 4K's design
descriptions added) with 4 threads and compared by hand with reference builds of 4c7d405 made with 8
threads: all six files were the same, so the thread count does not change the layouts and the check
can run with any.

The check refuses a changed netlist. ``make base-identity-case`` links release 2.1's six files into a
folder of its own, replaces the lane's netlist with a copy in which the A macro is renamed as a wrapper
would name it (``u_table_a.u_sram.u_macro``), and compares. It must report that file alone:

.. code-block:: text

   DIFFERS  iqc_lane synth.v: build/release-2.1/build/flow/iqc_lane/synth.v build/identity-case/iqc_lane/synth.v differ: byte 219532, line 11508
   same     iqc_lane 6_spares.def, 3521039 bytes
   same     iqc_lane final.def, 17001745 bytes
   same     maribo_iqc synth.v, 1411368 bytes
   same     maribo_iqc 6_spares.def, 4049432 bytes
   same     maribo_iqc final.def, 22849758 bytes
   refused, as it should be

Not run here
------------

Release 2.1's bench on the base's RTL and netlists, sign-off and the hand-off views. With the same
netlists and DEFs the base's layout, chain order and timing views follow from the same scripts, but
none of them was compared. ``make ci`` runs the identity check on every landing.
