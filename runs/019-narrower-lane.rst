Run 019: a narrower lane for a top of about 1.6:1
=================================================

Release 1.1's top was 3,043.68 x 1,799.28 um, 1.69:1, against the specification's about 1.6:1 within
0.05. With both die area goals held, the top's width is about sqrt(ratio x 5,484,000 um2): 1.65:1 needs
lanes of about 749 um and 1.60:1 about 738 um, where release 1.1's lane was 758.4 um (the 685.49 um
macros, a 10 um halo and a 72.4 um corridor sized to 60% of its tracks). The 60% was a planning budget,
so the corridor was judged by the router instead. Flow figures are after the ECO stages, on the flow of
release 1.0 for the three attempts and on release 1.1's flow for the released outline.

What the lane's corridor carries
--------------------------------

The placed lane has 173 crossing nets. The RTL's ``u_north`` has 147 port bits; the rest are repair
buffers' splits, reset and scan nets, and 13 south-band flops that placement put in the north band.

.. list-table::
   :header-rows: 1

   * - direction
     - function
     - nets
   * - north to south
     - B coefficients, spur vector and blank, table read-back, BIST done and fail
     - 32, 23, 33, 7
   * - south to north
     - table write data, table and beat index, BIST start, march and compare, enables and strobes
     - 32, 18, 12, 2
   * - both
     - reset, scan and misplaced flops
     - about 13

All 379 macro pins stand on the macros' long edges, on Metal2, and none faces the corridor, so the halo on
the corridor side only keeps cells out. On release 1.0's routed lane the corridor carried 78 wires on
Metal2 and 94 on Metal4 of 150 tracks each, with no cell in it.

Attempts
--------

All three keep the macro stack against the west edge (A R0, B MX, spur R0), the 712 um logic band, a
halo of 10 um on the pin edges and a band of 68 rows (257.04 um) at the top between 3.36 um channels.
The corridor beside the A and B pair holds no rows at all, so no cell, rail or strap via stands in its
upright tracks.

.. list-table::
   :header-rows: 1

   * - attempt
     - 1
     - 2 (released)
     - 3
   * - lane (um)
     - 741.60 x 1,583.82
     - 742.08 x 1,583.82
     - 738.24 x 1,591.38
   * - corridor from the macro edge
     - 55.55 um, 115 tracks a layer
     - 56.03 um, 116 tracks a layer
     - 52.19 um, 108 tracks a layer
   * - crossing nets, corridor use
     - 175 on 230 tracks (76%)
     - 173 on 232 (75%)
     - 175 on 216 (81%)
   * - global route: overflow, edges over the adjusted capacity
     - 0, 130
     - 0, 730
     - 0, 705
   * - detailed route violations, first pass to last
     - 110 to 0
     - 456 to 0
     - 444 to 0
   * - setup at slow, hold at fast (flow)
     - +1.22, +0.09 ns
     - +1.05, +0.06 ns
     - +1.22, +0.05 ns
   * - top
     - 2,976.48 x 1,840.86 um, 1.617:1
     - 2,978.40 x 1,840.86 um, 1.618:1
     - 2,963.04 x 1,848.42 um, 1.603:1 (computed)

Attempt 1 also kept the global router's layer adjustments off the corridor, by adjustments over the rest
of the die cut at its edges. The cells on those seams got the cut twice, and the A and B pin edges rose to
86% and 83% in the heat map (release 1.0: 63% and 71%). The same placement without the exemption routed
clean as well (380 violations to 0), so the exemption was dropped. Attempt 2 keeps the usual adjustments
and is one site wider, so that the lane stays at 55.8% utilization; its corridor sits at 99.9% of the
adjusted capacity with none over, and its pin edges at 62% and 69%. Attempt 3 routed clean at 81% of the
corridor's tracks, the most that has been seen to route, with no margin left for the nets to grow, so it
was not taken. The congestion maps are in runs/images (``outline-1-lane-congestion.png`` and so on).

The released outline
--------------------

Attempt 2 went on with release 1.1's flow. The lane's TopMetal1 straps are centred on its core, so the
outer ones stand a quarter to a half pitch inside both edges at any width (a quarter-pitch start would have
left the east strap 3.4 um from the edge, the fault of design review row F2). The top's floorplan rounds
its sizes up to their grids with a tolerance, since floating-point error had widened a 3.36 um channel to
3.84 um. The floorplan check's corridor bound follows the router: 80% of its tracks, under the 81% that
routed clean. Its bad case now crosses four nets on four tracks and must fail that rule too.

At the top the SRAMs' clock pins could not be advanced within the bound: one stage up, even with the
weakest leaf, they stood 0.2 ns early on the placement and 0.31 ns once routed. The leaf now goes back
where the tree put it in that case, so the macros are clocked with the registers.

With release 1.1's flow, the released outline gave SIGNOFF PASS at both levels from a clean checkout
(run 020): the lane +0.942 ns of setup at slow and +0.074 ns of hold at fast, 55.9% utilization; the top
2,978.40 x 1,840.86 um = 5,482,817 um2, 1.618:1, +0.103 ns and +0.056 ns, 55.3%. The top gained two rows
of band for the same die area, since its lanes are narrower and taller. The row ``shape`` is gone.
