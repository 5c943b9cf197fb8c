Run 023: spare cells and release 1.4
====================================

Release 1.4 puts spare cells into both levels and is the base layers for later metal-only changes. The
spare plan is in *Maribo-IQC specification*, Spare cells: 15 groups of 21 cells (306.63 um2) in each
lane and 16 along the top's band, every cell within about 200 um of a group along the routing
directions. This run records how the layouts were made to take them, and the release itself.

Placing the groups
------------------

The first layout put each group down as a firm block of four rows after global placement, at its
planned point, before detailed placement. It met the spacing, but the detailed placer pushed the
overlapped cells aside in the band's crowded middle, and the top's routed ECO then found 12 endpoints
up to 0.41 ns late (``u_table_arbiter.tbl_wdata[54]``, ``u_matcher.pointer[6]``) and added 450
buffers, which took the top to 56.6% utilization. The groups now go in after detailed placement
instead, each cell on the free sites nearest its group's point, so that no placed cell moves. In the
crowded middle a group then spreads over up to 90 by 35 um, and its centre moves up to 30 um.

The plan's group had one tie-high and one tie-low cell for its 34 inputs. The kit's fanout limit of 8
holds for a tie's output too, and sign-off's electrical check times it, so a group has five tie cells
(design review M6).

Room for the spares
-------------------

Release 1.3's lane had 1,826 um2 of headroom to 56% against 4,600 um2 of spares, and the top 4,899 um2
against 4,906 um2. Placement gives every tied pin a tie cell of its own: 396 tie-high and 100 tie-low
cells in release 1.3's lane, 7.26 um2 each. After detailed placement the ties of one kind within 40 um
of each other are merged onto one cell, up to 8 pins, and the merged nets are kept from the later
repairs, which would split them again. That freed 400 cells (2,903 um2) in the lane and 336 (2,439 um2)
at the top.

The lane's routed repair then trades setup slack beyond its margin for area, as the top's already did.
With the stock margin of 0.05 ns it recovered 1,018 um2 and left the lane 0.16 ns of setup
(flow figure); the recovery also slowed the lane's reset tree, so the lane's timing view asked 0.9 ns
more of ``rst_n`` at its pins (setup 3.38 against 2.47 ns) and the top's repairs grew. With a margin
of 0.5 ns it recovered 905 um2 and left +0.432 ns at sign-off:

.. list-table::
   :header-rows: 1

   * - lane
     - cells and macros
     - utilization
     - setup, hold
   * - release 1.3 (run 022)
     - 652,365 um2
     - 55.84%
     - \+0.944, +0.067 ns (sign-off)
   * - spares and shared ties, no recovery
     - 653,695 um2
     - 55.96%
     - \+0.96, +0.07 ns (flow)
   * - spares and shared ties, recovery to 0.05 ns
     - 652,677 um2
     - 55.87%
     - \+0.16, +0.09 ns (flow)
   * - release 1.4: recovery to 0.5 ns
     - 652,790 um2
     - 55.88%
     - \+0.432, +0.088 ns (sign-off)

The top's test bypass of ``rst_n``
----------------------------------

The first layout with every change above passed sign-off in the functional and MBIST modes, but failed
recovery in shift and capture: the test bypass of ``rst_n`` to the output register at the band's east
end, 8.679 ns against its one-period bound of 8.459 ns (-0.219 ns). It runs through some 50 repeaters
that the repairs strung along the band, and the router's timer read it 0.25 ns quicker than sign-off
(+0.030 ns in the flow's capture report). Repairing the whole capture mode to a margin of 0.4 ns
mended it but added 7,100 um2 of repeaters on other capture paths (56.7%). The capture-mode ECO now
bounds that one path 0.4 ns inside the constraint for its own repair (``reset_repair_bound``), which
left it at +0.558 ns in the flow and cost 136 um2.

Spacing
-------

The layout check measures, for every standard cell, the distance along the routing directions to the
nearest group's centre, and holds it to 215 um. The lane's north band first had its groups over the
macros' width only, and a cell at the corridor's edge stood 224.5 um from one; spread over the whole
width, the worst is 214.1 um, a cell at the top of the logic band halfway between two columns. The top
had 15 groups at first (214.7 um); spread groups in the crowded middle pushed that to 217 to 230 um,
and 16 groups give 208.7 um.

The release
-----------

Release 1.4 is commit aa9df4b, tagged ``v1.4``. It was cloned into an empty folder with a build folder
of its own. ``make layout`` took 6 minutes 4 seconds with 8 threads, and a second ``make layout`` ran
nothing. Its DEFs equal those of the working build byte for byte; the top's routed DEF is the start
of release 1.5, whose SHA-256 ``eco/start.sha256`` holds. ``make signoff`` (the full sign-off of both
levels with the kit's extra DRC rules, the netlist checks and the own checks with their cases) took
65 minutes 56 seconds and ended ``signoff: 0 of 4 steps failed``; ``signoff run --release`` of each level
ran beside it with its own ``--out`` (18 and 21 minutes), and ``make handoff`` with the hand-off checks
and the netlist runs with routed delays after it.

An earlier clean run, of 4d387e6, gave SIGNOFF PASS at both levels, normal and release bars, but its
own flat timing check failed: the spare gates' open outputs have no net, the timer gives their net as
NULL, and the check counted each of the 1,140 as a driver with unannotated loads. aa9df4b counts them
as drivers without a load and changes nothing else; the check still refuses its case of two cut nets.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/iqc_lane.toml``, extra DRC rules included
     - SIGNOFF PASS, 30 checks; DRC 825 s; record within 2% of ``runs/signoff.csv``
   * - ``signoff run signoff/maribo_iqc.toml``, extra DRC rules included
     - SIGNOFF PASS, 31 checks; DRC 1,843 s
   * - ``signoff run ... --release``, both levels
     - SIGNOFF PASS at both levels
   * - netlist checks and their bad cases
     - reset, MBIST (each of the 15 planted faults sets its own fail bit alone), scan shift and capture
       pass on the final netlists, the chains at release 1.3's lengths (at most 506 flops); every bad
       case refused
   * - own checks
     - all pass, the spares rule of the layout check among them; every bad case refused
   * - hand-off and its checks
     - ``make handoff`` wrote every view, ``commit.txt`` naming aa9df4b with no uncommitted change. LEF
       against GDS passes at both levels; the top's timing views agree with flat timing on all 1,490 arcs
       of each corner (worst 12 ps at slow, 7 ps at fast); the flat netlist is proven equal to the RTL at
       both levels; a fresh timing session from the hand-off files gives sign-off's slack to within
       0.02 ns in every mode. Each bad case refused
   * - netlist runs with routed delays
     - ``make netlist-sdf`` at slow and at fast on the same build: MBIST clean to the done read-back in
       10,300 cycles at both corners, and each of the 15 planted faults sets its own fail bit alone;
       scan capture loads no unknown on all 16 chains; every timing-check violation is an accepted kind
       (slow: 99 in each MBIST run, 73 of them while the nets settle, and 478 in capture; fast: 6 and
       478). Each bad case refused

Figures of the release run, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - iqc_lane
     - maribo_iqc
   * - setup slack, func
     - \+0.432 ns
     - \+0.122 ns
   * - hold slack
     - \+0.088 ns
     - \+0.038 ns
   * - flat timing of both levels, setup / hold
     - \-
     - \+0.122 / +0.038 ns in func, capture and mbist; shift setup +0.285 ns
   * - lanes' mean clock arrival against the top's, slow / fast
     - \-0.193 to -0.273 / -0.085 to -0.108 ns
     - top mean 1.884 / 0.773 ns
   * - worst transition at slow, every mode
     - 1.84 ns
     - 1.89 ns
   * - static drop, workload (sign-off) / MBIST (own check)
     - 0.121% / 0.079%
     - 0.098% / 0.079%
   * - power, workload, typical corner
     - 22.5 mW
     - 106.8 mW for the block
   * - hold buffers
     - 1.41% of cell area
     - 1.37% of cell area
   * - cells, utilization
     - 200,840 um2, 55.9%
     - 278,421 um2, 55.8%
   * - spare groups, farthest cell
     - 15 (4,600 um2), 214.1 um
     - 16 (4,906 um2), 208.7 um
   * - die
     - 742.08 x 1,583.82 um
     - 2,978.40 x 1,840.86 um (1.618:1)

Against release 1.3 the lane gives up 0.512 ns of setup to the area recovery and the top 0.169 ns;
the top's worst path is now the MBIST write data from ``u_wide_tables.u_march.write_data`` to the
reference macro's ``A_BIST_DIN`` pins. The sign-off lines are in ``runs/excerpts/release-1.4.txt`` and those of
the own and hand-off checks in ``runs/excerpts/release-1.4-checks.txt``.
