Run 024: the frame slip status as a metal-only ECO, release 1.5
===============================================================

Release 1.5 adds ``STATUS.frame_error`` and raises the ``ID`` version to 0x02 (*Maribo-IQC
specification*, Frame errors) on release 1.4's base layers. The RTL, model and bench changes are the
patch ``eco/frame_error.patch``, which make applies to a copy under ``build/eco/src``. The layout
change is ``eco/frame_error_edits.tcl``, a list of connections by name on release 1.4's routed top.

The change in gates
-------------------

The distributor already forms the terms that the set rule needs, and synthesis kept them as nets of
release 1.4's top: ``forward`` (``_05015_``), the frame start pin as the distributor's gates see it
(``net963``), the low-going term of index bits 7 to 0 all ones (``_05044_``) and the inverse of index
bit 8 (``_00892_``). The register file has the STATUS write decode that clears ``overflow``
(``_01934_`` and ``_01568_``), data bit 4 beside it (``_00962_``), the read qualifier (``_01573_``), the
ID read term (``_01728_``) and the two read multiplexer nodes that the version and bit 4 need. The
change takes 14 spare gates and one spare flop from three groups of the band (06, 07 and 08, 1,209 to
1,577 um from the west edge), next to those nets:

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - wrap of the index: NOR of ``_05044_`` and ``_00892_``
     - ``spare_08_nor0``
   * - frame start against the wrap, forward and locked, and their AND
     - ``spare_08_xor``, ``spare_08_inv0``, ``spare_08_nand0``, ``spare_08_nor1``
   * - the clearing write, as a multiplexer on data bit 4 whose other input stays tied high
     - ``spare_08_nand1``, ``spare_08_mux``
   * - set or hold, a set winning over a clear, and the flop on the core reset
     - ``spare_08_aoi22``, ``spare_08_inv1``, ``spare_08_flop0``
   * - read-data bit 4: the table index term of its NAND4 forced low by a STATUS read while the bit is set
     - ``spare_07_nand0``, ``spare_07_inv0``, ``spare_07_nor0``, ``spare_07_mux``
   * - version 0x02: the ID term off bit 8 (its input tied low) and onto bit 9
     - ``spare_06_mux``

Bit 4's term enters through the table index input of the multiplexer, a static register's, so the
read path from the tables gains no gate. Every tie net keeps 8 pins or fewer.

The ECO's netlist is proven equal to the patched RTL from reset by the equivalence checker, with the
spare flop as ``u_registers.frame_error`` (32.5 s), before any of it was routed.

Routing only the changed nets
-----------------------------

The edit session reads release 1.4's routed top from the DEF that the flow rebuilds (its SHA-256 is
held in ``eco/start.sha256``), makes the connections, and lists every net whose connections changed:
38, among them the tie nets that lost pins. The scratch session holds every other net as special
wiring, routes the 38 nets on their own with antenna repair by metal bridges only, and checks the
whole design again; both of the router's reports are empty. Their wiring is spliced into the patched
DEF, and ``scripts/def_compare.py`` finds every component, pin, row, special net and via the same as
release 1.4's, and the wiring and connections changed on the 38 nets alone. The whole ECO takes
about 25 seconds. While the stage was written, function-neutral test edits on release 1.3's top
routed without holding the other nets moved the wiring of 16 and 26 other nets, a clock leaf
(``clknet_leaf_21__00795_``) among them, which is the hazard of design review M1.

Clock trunks beside the changed nets
------------------------------------

The first ECO layout met every sign-off check, but the own clock check failed: the top's registers
were clocked 44 ps later on average (1.660 to 1.703 ns at slow, in a session of the top alone), so
lane 0's mean stood 0.320 ns before the top's against the bound of 0.3 ns (0.273 ns in release 1.4).
The lanes' own arrival did not move. The extraction showed the cause: ``clknet_leaf_4_clk``, a trunk
net of ``clk`` that runs east and west on Metal5 across the register file, had gone from 27.3 to
43.3 fF, 8.6 fF of it coupled to ``read_data_4_index_term`` and 3.3 fF to ``u_distributor.locked``,
both routed beside it at the least spacing. In the flow the trunk's non-default rule keeps neighbours
at double spacing; held as special wiring in the scratch session, it kept none.

Three measures followed. A global routing region kept clear around each trunk did nothing (the
router's global stage took no notice of it), and blockages 2 um wide, or as wide as the rule's extra
spacing, clashed with the wires already beside the trunks and left the route with thousands of
reported violations. What holds: ``scripts/trunk_clearances.py`` puts thin blockages along each long
trunk shape of Metal3 and Metal5 at the least spacing from it, out to where the rule's spacing less
the least spacing ends, wherever no wire lies there already and no cell of a changed net stands
within 3 um; and the scratch session keeps a tenth of Metal5's capacity for the global router, so
the changed nets run east and west on Metal3. With the blockages alone the mean moved 24 ps (21.5 fF
on the engine's gated trunk ``clknet_0__00795_``); with both it moves 8 ps.

The release record
------------------

Spares used by release 1.5, all at the top, and those left:

.. list-table::
   :header-rows: 1

   * - spare
     - top, used
     - top, left
     - each lane, left
   * - ``sg13g2_inv_1``
     - 3 (``spare_08_inv0``, ``spare_08_inv1``, ``spare_07_inv0``)
     - 29
     - 30
   * - ``sg13g2_buf_4``
     - 0
     - 32
     - 30
   * - ``sg13g2_nand2_1``
     - 3 (``spare_08_nand0``, ``spare_08_nand1``, ``spare_07_nand0``)
     - 29
     - 30
   * - ``sg13g2_nor2_1``
     - 3 (``spare_08_nor0``, ``spare_08_nor1``, ``spare_07_nor0``)
     - 29
     - 30
   * - ``sg13g2_a22oi_1``
     - 1 (``spare_08_aoi22``)
     - 15
     - 15
   * - ``sg13g2_o21ai_1``
     - 0
     - 16
     - 15
   * - ``sg13g2_mux2_1``
     - 3 (``spare_08_mux``, ``spare_07_mux``, ``spare_06_mux``)
     - 13
     - 15
   * - ``sg13g2_xor2_1``
     - 1 (``spare_08_xor``)
     - 15
     - 15
   * - ``sg13g2_dlygate4sd3_1``
     - 0
     - 16
     - 15
   * - ``sg13g2_antennanp``
     - 0
     - 16
     - 15
   * - ``sg13g2_sdfrbpq_1``
     - 1 (``spare_08_flop0``)
     - 31
     - 30

No delay cell, repeater or diode was needed: the changed nets meet setup and hold and the router's
antenna check with the gates alone. The 38 nets whose connections and wiring changed, and no other:
``_00892_``, ``_00962_``, ``_01568_``, ``_01573_``, ``_01671_``, ``_01728_``, ``_01758_``, ``_01934_``, ``_05015_``, ``_05044_``, ``frame_error``, ``frame_error_differs``, ``frame_error_differs_n``, ``frame_error_keep``, ``frame_error_locked_n``, ``frame_error_n``, ``frame_error_next``, ``frame_error_next_n``, ``frame_error_read``, ``frame_error_read_n``, ``frame_error_slip``, ``frame_error_wrap``, ``frame_error_write_n``, ``net2840``, ``net3917``, ``net963``, ``read_data_4_index_term``, ``read_data_9_value``, ``spare_06_tie_high0``, ``spare_07_tie_high0``, ``spare_07_tie_low0``, ``spare_07_tie_low1``, ``spare_08_tie_high0``, ``spare_08_tie_low0``, ``spare_08_tie_low1``, ``spare_08_tie_low2``, ``u_distributor.locked``, ``u_registers.tone_count[2]``.

The two GDS files compared layer by layer (``make eco-masks``, ``scripts/gds_layer_diff.py``) differ
on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, 9 masks, in the top cell alone
(its wires and its placed via cells). TopVia1, TopMetal1, TopVia2 and TopMetal2, the base layers (Activ, GatPoly, Cont, NWell, pSD and the
SRAM and digital boundary layers), the metals' pin, text and resistor purposes and the lanes' cells
are the same: 31 of the 40 layers and purposes in the files.

The release
-----------

Release 1.5 is commit 5086ce8, tagged ``v1.5``. It was cloned into an empty folder with a build folder of
its own. ``make layout`` took 6 minutes 16 seconds with 8 threads: it built release 1.4's layouts, found the top's
routed DEF equal to ``eco/start.sha256``, made the ECO, and wrote a final top DEF equal byte for byte
to the working build's; a second ``make layout`` ran nothing. ``make signoff`` (the lane, then the top
as ``signoff/maribo_iqc_eco.toml``, the netlist checks and the own checks with their cases, the ECO's
compare, route, scan, mask and bench cases among them) took 62 minutes 33 seconds and ended ``signoff: 0 of 4 steps
failed``. ``signoff run --release`` of each level ran beside it, and ``make handoff`` with the hand-off
checks and the netlist runs with routed delays after it.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/iqc_lane.toml``, extra DRC rules included
     - SIGNOFF PASS, 30 checks, as in release 1.4
   * - ``signoff run signoff/maribo_iqc_eco.toml``, extra DRC rules included
     - SIGNOFF PASS, 32 checks. Frozen against release 1.4's routed top: base layers, pins, pin order,
       outline and TopVia1 to TopMetal2 unchanged, no cell added, removed, resized or moved, 38 nets
       rerouted; equivalence with the resynthesized patched RTL and the rtl check pass; DRC 1,823 s;
       record within 2% of ``runs/signoff.csv``
   * - ``signoff run ... --release``, both levels
     - SIGNOFF PASS at both levels
   * - netlist checks and their bad cases
     - reset, MBIST (each of the 15 planted faults sets its own fail bit alone), scan shift and capture
       pass on the final netlists, chain 12 with 507 flops; every bad case refused
   * - own checks
     - all pass: flat timing (setup +0.119 ns, hold +0.038 ns, shift +0.283 ns), clock latency (lane 0's
       mean 0.282 ns before the top's), transitions, layout targets (15 spares in use at the top),
       drop under MBIST, lane budgets, proofs, correlation, generated documents, the ECO's wiring
       comparison and mask layers. Every bad case refused
   * - hand-off and its checks
     - ``make handoff`` wrote every view, ``commit.txt`` naming 5086ce8 with no uncommitted change, the
       top's views written from the ECO's database. LEF against GDS passes at both levels; the top's
       timing views agree with flat timing on all 1,490 arcs of each corner (worst 12 ps at slow, 7 ps
       at fast); the flat netlist is proven equal to the lane's RTL and the top's patched RTL; a fresh
       timing session from the hand-off files gives sign-off's slack to within 0.1 ps in every mode.
       Each bad case refused
   * - netlist runs with routed delays
     - ``make netlist-sdf`` at slow and at fast: MBIST clean to the done read-back in 10,298 cycles at
       slow and 10,300 at fast, and each of the 15 planted faults sets its own fail bit alone; scan
       capture loads no unknown on all 16 chains, chain 12 with the new flop among them; every
       timing-check violation is an accepted kind (slow: 107 in each MBIST run, 74 of them while the nets
       settle, and 476 in capture; fast: 6 and 476). Each bad case refused. They ran on the clean checkout after the hand-off (9 minutes 47 seconds and 8 minutes 56 seconds),
       and gave the same figures on the working build of 5086ce8.

Figures against release 1.4, slow corner for setup and fast for hold: the top's setup +0.119 ns
(+0.122), hold +0.038 ns (the same), its mean clock arrival 1.893 ns (1.884), the same cells, area and
utilization, power 106.8 mW, wire 2,201,430 um (2,198,690). The lane is release 1.4's. The sign-off
lines are in ``runs/excerpts/release-1.5.txt`` and those of the own and hand-off checks in
``runs/excerpts/release-1.5-checks.txt``.
