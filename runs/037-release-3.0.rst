Run 037: release 3.0, both products from clean checkouts
========================================================

Release 3.0 holds two products from one source: Maribo-IQC, the base product, which is release 2.1
byte for byte (design review V4 of release 3.0), and Maribo-IQC 4K at 8.68 ns, signed off in run
036. Each product was built in a folder cloned from the repository, with a build folder of its own
that started empty, and each run used 6 threads, or 4 beside another. The two checkouts ran side by
side.

The runs
--------

.. list-table::
   :header-rows: 1

   * - checkout
     - what ran
     - result
   * - base, commit 5c534fa
     - ``make signoff`` (35 min 51 s, layout included), ``make handoff`` and the hand-off checks with
       their cases, ``signoff run --release`` of each level with its own ``--out``,
       ``make netlist-sdf netlist-sdf-cases`` at slow and at fast, ``make power-windows
       power-windows-case``, ``make bench-2.1 bench-2.1-case``, ``make base-identity
       base-identity-case``
     - ``signoff: 0 of 4 steps failed``: SIGNOFF PASS at both levels with the kit's extra DRC rules
       (lane 30 checks, top 31, ``record`` passing against release 2.1's figures), every netlist and
       own check passing and every bad case refused. ``--release``: SIGNOFF PASS at both levels
       (5 min 37 s and 6 min 49 s). Hand-off written with ``commit.txt`` naming 5c534fa and no
       uncommitted change; every hand-off check passes and every case is refused. Every netlist run
       with routed delays passes at both corners (MBIST 10,307 cycles to the done read-back), its
       cases refused. Power by window passes, its case refused. Release 2.1's bench passes 12 of 12
       on the RTL and fails its case. The identity check passes and its case is refused
   * - base, the same checkout moved to 71c9e06
     - ``make lane-power-delays`` with its three cases, ``make bench-2.1-netlist
       bench-2.1-netlist-case``
     - The lane draws 25.289 mW with typical routed delays against 20.037 mW without (+5.252 mW), as in
       release 2.1, the two runs 7,066 cycles each; its three cases refused. Release 2.1's bench passes
       12 of 12 on the final netlists of both levels and fails its case (1,264 errors)
   * - 4K, commit 3df29ff
     - ``make PRODUCT=4k signoff`` (39 min 44 s, layout included)
     - ``signoff: 0 of 4 steps failed``: SIGNOFF PASS at both levels with the kit's extra DRC rules
       (lane 30 checks, top 31, ``record`` passing against the figures of run 036), every netlist and
       own check passing and every bad case refused
   * - 4K, the same checkout moved to 6648e3d
     - ``make PRODUCT=4k handoff`` and the hand-off checks with their cases, ``signoff run --release``
       of each level with its own ``--out``, ``make PRODUCT=4k netlist-sdf netlist-sdf-cases`` at slow
       and at fast, ``make PRODUCT=4k power-windows power-windows-case``
     - Hand-off written with ``commit.txt`` naming 6648e3d and no uncommitted change; every hand-off
       check passes (LEF pins within 5 nm, no layer past either die, Liberty within 9 ps, the netlist
       proven equal to the RTL, timing within 0.002 ns of sign-off in every mode) and every case is
       refused. ``--release``: SIGNOFF PASS at both levels (6 min 25 s and 8 min 23 s). The netlist
       runs with routed delays pass at slow and at fast (MBIST 10,316 cycles to the done read-back,
       each stuck cell setting its own fail bit alone; scan capture with no unknown and no failing
       timing check), and every case is refused, the early ``scan_en`` case at slow included. Power by
       window passes with the figures of run 036, its case refused
   * - 4K, the same checkout moved to 71c9e06
     - ``make PRODUCT=4k lane-power-delays`` with its three cases
     - The lane draws 32.714 mW with typical routed delays against 26.431 mW without (+6.283 mW), the
       runs 43.4 ns apart with the same workload; its three cases refused

The final DEFs and netlists of every level are the same byte for byte in these checkouts and in the
main work folder where runs 032 and 036 made them. The commits after 5c534fa and 3df29ff change the
Makefile's netlist-run, bench and power cases, the lane power script and the documents, none of which
a layout or sign-off stage reads.

Maribo-IQC, the base product
----------------------------

Every figure of release 2.1 holds, since the netlists and layouts are release 2.1's: sign-off's setup
+0.224 ns (lane) and +0.226 ns (top), hold +0.034 and +0.053 ns, dies of 1,175,321 and 5,482,817
um2, 91.538 mW over the whole workload run and 145.193 mW while beats stream, MBIST 10,278 cycles in
sign-off's figure and 10,307 to the done read-back on the netlists. ``make base-identity`` compares
the synthesized netlists and the DEFs after spares and at the end of both levels with those that
commit 4c7d405 builds in the same checkout, and all six are the same. Release 2.1's bench, taken from
4c7d405 with its models and vectors, passes every one of its 12 tests on the base's RTL
(``make bench-2.1``) and on its final netlists of both levels (``make bench-2.1-netlist``).

Maribo-IQC 4K
-------------

The figures are those of run 036, which the ``record`` check held the clean build to: the lane with
setup +0.231 ns and hold +0.044 ns on 889.44 x 1,973.16 um, the top with setup +0.430 ns and hold
+0.044 ns on 3,567.84 x 2,230.20 um (7,957,097 um2, 1.600:1), 26.49 and 118.54 mW.

The excerpts of these runs are in ``runs/excerpts/release-3.0.txt`` (sign-off of the four levels,
normal and release bars), ``release-3.0-base-checks.txt`` and ``release-3.0-4k-checks.txt`` (own,
hand-off and netlist checks with their cases).

A clean checkout at 233bd7d ran ``.ci/run`` with an empty home folder: 6 steps passed, 0 failed, in
10 min 56 s (the bench of both products 392 s, each product's lane through placement with its
floorplan check 38 s and 42 s, the base's identity 177 s). At 1732f1d, after the port faults of the
netlist runs, it passed again, 6 of 6 in 9 min 59 s.

Not run
-------

- The kit's extra DRC rules under ``--release`` at either product: sign-off leaves them out for a
  design of over 10,000 cells, so they ran under the normal bars of ``make signoff`` alone.
- The faults of one port in the 4K's netlist MBIST runs (d5f6ed2) came after these runs; they were run
  in the main work folder on the same layouts and netlists (run 036), not in the clean checkout.
- ``make pictures`` and ``make test-description`` in the clean checkouts: their outputs in the
  repository come from main's build of the same layouts, and ``make checks``' generated documents
  check found them current in both checkouts.
