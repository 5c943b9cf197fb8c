Integration notes
=================

Maribo-IQC is one block for the analyzer's chip: the top level ``maribo_iqc`` with its four hardened
lanes placed inside it. The chip sees only the top's ports, listed with their edges in *Maribo-IQC
interface*. This note covers what the chip team needs beyond the ports. Maribo-IQC 4K, the block for a
4,096-point FFT, is a separate hard macro from the same source, and its own section stands at the end.

Release 3.1 against release 3.0
-------------------------------

Release 3.1 mends the reset against table accesses in both products and takes release 3.0's place in
the chip: the same function, register map and ``ID`` (0x4951020E, and 0x4934030E in the 4K, so
software cannot tell the two releases apart), latency, die, outline, pins and test protocol. What
differs is at ``rst_n``:

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - entry into reset
     - as ``rst_n`` falls
     - on the second rising ``clk`` edge after it falls; beats taken before that edge still come out
       if they leave by it, register transfers may still complete, and ``clk`` must run
   * - a lane table write acknowledged just before the reset
     - can be lost
     - always lands in the word it named
   * - SRAM pins as the reset asserts
     - can move at any point of the cycle, so a word can be left undefined
     - the lanes' pins move only on clock edges, and the 64x64 macros' enables are held low from the
       first edge of reset by the reset level itself, on timed paths, before their other pins move
   * - ``clk`` outputs at power-up
     - cleared as ``rst_n`` falls
     - unknown until the second ``clk`` edge with ``rst_n`` low
   * - timing views
     - written from release 3.0's layouts
     - written again from release 3.1's: time the chip with them

After ``rst_n`` the table window is lane 0's A table at index 0. A ``TBL_DATA`` transfer that was
still waiting when the core entered reset is executed after the reset in that window, so software
that resets the block in the middle of table traffic selects the window again before it goes on, and
counts such a write as landed in lane 0's A word 0 or in its own word, whichever it reads back.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is release 2.0, the 122.88 MHz grade, with clock gates at both levels, and takes release
2.0's place in the chip unchanged: the same function, register map and ``ID``, the same latency, die,
outline, pins and test protocol. Gates stop the clock of a bank of flops while it has nothing to load, so
most of the saving comes in cycles without beats. The chip's power while beats stream, as the analyzer's
FFT delivers them, is the frames' figure below. What differs:

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - power while beats stream (typical corner, from the first beat in to the last beat out of the
       workload's eight frames)
     - 154.0 mW, each lane 33.30 mW, the top's own cells 20.79 mW
     - 145.2 mW (94.3%), each lane 32.43 mW, the top's own cells 15.49 mW
   * - power at the whole workload (typical corner)
     - 112.2 mW, each lane 23.67 mW
     - 91.5 mW (81.6%), each lane 20.10 mW; about 78% of the saving comes from cycles without beats
   * - power between frames (the workload's register transfers and idle cycles)
     - 58.5 mW
     - 15.9 mW
   * - timing views
     - written from release 2.0's layout
     - written again from release 2.1's layout, with the same 377 pins and 1,152 arcs. The gates add
       a level to the trees, so the registers are clocked later. At slow: clock to output of
       ``out_valid`` 2.72 ns (2.12), ``out_data`` 2.87 ns (2.52), ``reg_rdata`` 2.03 ns (1.44); setup
       of ``in_data`` 1.31 ns (1.01); ``reg_clk`` insertion 1.03 ns (0.61). At fast: hold of
       ``in_data`` 0.60 ns (0.57). Each stays within the port budgets of *Maribo-IQC interface*; time
       the chip with release 2.1's views
   * - die edges
     - NWell 0.24 um and pSD 0.07 um past the west and east edges
     - no layer past the outline

The power figures are sign-off's, from run 030, whose activity comes from a simulation without
delays. With the routed typical-corner delays a lane draws about 5.25 mW more for the glitches in its
arithmetic (5.08 mW in release 2.0; *Maribo-IQC run records*, runs 028 and 030).

Release 2.0 against release 1.5
-------------------------------

Release 2.0 is the 122.88 MHz grade of the block, for a 491.52 MS/s converter, and takes release 1.5's
place in the chip unchanged: the same function, register map and ``ID`` (0x4951020E), the same
latency of 11 cycles, the same die and outline, the same pins in the same places and order, and the
same test protocol. What differs:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - release 2.0
   * - ``clk``
     - 115.2 MHz (8.68 ns)
     - 122.88 MHz (8.138 ns)
   * - port delays, ``reg_clk``, scan shift
     - input beat 3.5 ns, output beat 3.9 ns, register port 9 ns, test pins 20 ns; 50 MHz; 25 MHz
     - the same
   * - power at the workload (typical corner)
     - 106.8 mW
     - 112.2 mW (run 027), 5.0% more at 6.7% more clock; each lane 23.67 mW (22.46 mW)
   * - ``MBIST_STATUS`` fail bits
     - loaded some cycles before ``done`` is set, so a read during the run can show them with
       ``done`` low
     - read as 0 until ``done`` is set, and all together with it
   * - scan capture
     - the capture pulse at the shift rate
     - the capture pulse one core period after the last shift edge, with ``scan_en`` dropped within
       1 ns of that edge (*Maribo-IQC test description*)
   * - pins
     - as placed in release 1.4
     - the same, checked pin by pin against release 1.5's routed top; none has moved

The test controller must read the MBIST fail bits only together with ``done``, in either release. A
program written for release 1.5 that reads them with ``done`` low can see a partial result there, and
in release 2.0 reads zeros.

Placement
---------

The block is one hard macro of 2,978.40 by 1,840.86 um (origin at its south-west corner), placed in R0:
the beat input on its west edge, the corrected beat on its east edge, and the register port, clock,
reset and test pins on its south edge. The four lanes fill the block above a band of 257.04 um along
the south edge, and every layer from Metal1 to TopMetal2 is used over the whole outline, so the chip
routes nothing across it. No layer of the block reaches past its outline. The band's standard-cell
rows end one site (0.48 um) inside the west and east edges, so the n-wells of their end cells stop
0.24 um inside them.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place (um from the south-west corner)
     - layers
   * - ``in_valid``, ``in_frame_start``, ``in_data``
     - west
     - 84.4 to 179.3 up the edge
     - Metal3 and Metal5
   * - ``out_valid``, ``out_frame_start``, ``out_data``
     - east
     - 85.3 to 179.3 up the edge
     - Metal3 and Metal5
   * - ``reg_*`` (register port and its clock and reset)
     - south
     - 257.8 to 334.6 along the edge
     - Metal2
   * - ``clk``, ``rst_n``
     - south
     - about 1,492, the middle of the edge
     - Metal2
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 2,709.6 to 3,013.0 along the edge
     - Metal2

The exact shapes are in the block's LEF (see Hand-off views).

Every input but ``clk`` and ``reg_clk`` meets one buffer next to its pin, so the chip's driver sees that
cell's input and a short wire, and the long wires to the distributor and the lanes lie inside the block,
where its views carry them. The beat input and output registers are placed between their pins and the
lanes (see *Maribo-IQC specification*, Floorplan).

Power
-----

VDD and VSS enter on TopMetal2 straps, 4 um wide, that run east to west across the whole block at a
pitch of 75.6 um, VDD and VSS alternating. Every strap is a supply pin, and the chip's grid should join
each of them, at the block's west and east edges or from above with pads or bumps. Inside the block the
straps drop onto TopMetal1 straps over the band and onto each lane's TopMetal1 supply pins, and one
TopMetal1 strap in each of the three 3.36 um channels joins the band's grid to the lanes'. The
specification gives each rail 3% of static drop, shared as 2% inside a lane and 1% in the top's grid.
With ideal supplies at the TopMetal2 pins the block's own drop is 0.121% of the nominal 1.20 V in a
lane and 0.098% at the top under the sustained workload, and 0.079% and 0.079% under the MBIST run
(releases 1.4 and 1.5, runs 023 and 024), so the chip's grid to the block's pins may take the rest of
the chip's own budget for the rail.

Registers
---------

The register map, the indirect table window and what software must do after reset and after an MBIST
run are in *Maribo-IQC interface*, Register map. The port is a four-phase request and acknowledge
interface in the ``reg_clk`` domain; every table access waits for the calibration engine, for a bounded
time that the interface description states, except that an access to index 0 waits for as long as every
beat is a frame start.

Clocks
------

``clk`` (122.88 MHz, 115.2 MHz in release 1.5) and ``reg_clk`` (50 MHz) are asynchronous to each other; the block has its own
synchronizers for every crossing between them, so the chip needs no timing relation between the two.
In scan shift both clocks run at 25 MHz and are timed as one clock each. ``clk`` enters at the middle of
the south edge and the block builds its own balanced trunk from there to the four lanes and the band.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside the block. Hold each
low for at least 2 cycles of its clock with the clock running. ``rst_n`` takes effect on the second
rising edge of ``clk`` after it falls, so the tables never hold a write that the reset cut, and
``reg_rst_n`` takes effect at once. Either may be asserted alone: the effect
of each, and of requests that meet a reset, is in *Maribo-IQC interface*, Requests that meet. In
``test_mode`` both come from the ``rst_n`` pin without synchronization, so the tester must hold ``rst_n``
inactive around capture edges.

Constraints
-----------

``constraints/maribo_iqc.sdc`` serves every mode. The mode is chosen by the Tcl variable
``SIGNOFF_MODE`` (``func``, ``shift``, ``capture`` or ``mbist``); without it the file gives the layout's
own mode, which is ``func`` with ``scan_en`` left free. The port budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``in_*``
     - clk
     - input delay 3.5 ns
   * - ``out_*``
     - clk
     - output delay 3.9 ns, 20 fF load
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - input delay 9 ns
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - output delay 9 ns
   * - every port, in shift
     - clk or reg_clk at 25 MHz
     - 20 ns each way

Delays count from the mean clock arrival at the block's registers, so the chip's own budgets should be
set against the same reference. ``test_mode`` is static in each mode, and so is ``scan_en`` but for the
capture edge, for which it falls within 1 ns of the last shift edge (see Test). The resets are bounded
to one core period into their synchronizers, and in ``test_mode``, where ``rst_n`` reaches every reset
pin directly, to 8.68 ns, the tester's wait after ``rst_n`` changes, as in release 1.5.

Lane budgets
------------

The lanes are hardened once and placed four times in the same orientation, so their pins meet the band
at the same offsets. Every lane port but ``clk``, ``rst_n`` and scan is registered next to its pin on
both sides of the boundary, and the lane's constraints give 3.8 ns of the 8.138 ns period to each side
of the pin, one set for all four positions. ``rst_n`` comes from the top's lane reset register beside the pin
and leaves most of the period to the lane's reset tree. ``test_mode`` and ``scan_en`` carry a budget
too, but each mode holds them constant, so no path is timed through them.

*Maribo-IQC lane budgets* gives the budget of each port group in every mode, as the timer reads it
from the lane's constraints, and beside it the worst setup and hold slack that flat timing of the whole
block finds through the group's pins at each of the four lanes. A negative figure there means that the
top and the lane together miss at that position, whatever each level's own sign-off says. ``make
lane-budgets`` writes that table from the flat runs, and ``make check-lane-budgets`` holds the budgets in
it to the lane's constraints, so the table must be written again whenever they change.

Test
----

The block has full scan with mux-scan flops and 16 chains: chains 0 to 11 run through all four lanes,
chains 12 to 14 hold the top's ``clk`` flops and chain 15 its ``reg_clk`` flops. Hold ``test_mode`` high
in shift and capture and ``scan_en`` high in shift. With ``test_mode`` high every SRAM read-data capture
flop loads 0, so capture loads no unknown from the memories. The MBIST run is started and read through
the register port (``MBIST_CTRL`` and ``MBIST_STATUS``); the tables must be reloaded after it.
*Maribo-IQC test description* gives the chip's test controller the order of every chain, the lockup
latches and their places, the shift timing, and the MBIST protocol with its fail-bit map.

The MBIST run and scan capture have also been simulated on sign-off's netlists of both levels with the
routed delays of the slow and of the fast corner (``make netlist-sdf SDF_CORNER=slow`` or ``fast``).
The delays come from an SDF that OpenSTA writes from the sign-off extraction. Every cell delay and
timing check in it is applied, the SRAMs' own address, data and enable checks among them. At both
corners the MBIST run finishes clean, in 10,300 cycles at slow and at fast (releases 1.4 and 1.5), and
shows the fail bit of each of the 15 tables when that table holds a stuck cell, and capture loads no
unknown. In capture ``scan_en`` falls 1 ns after the mean clock arrival of the top's own registers,
which the session that writes the SDF measures, because the port budgets count from that mean. The
timing checks that fire
are the first flops of the ``reg_clk`` and ``clk`` synchronizers, the first clock edge at the slow
corner, while reset is still asserted and the nets settle from unknown, and, in shift, the D inputs of
scan flops, which do not load D then.

Those D inputs show one hazard for the test program. In the scan benches ``clk`` and ``reg_clk`` pulse
at the same edge, and at the slow corner the register port's held request fields (``reg_clk``) then
reach the register block's command flops (``command_write``, ``command_address`` and ``command_data``,
45 flops on ``clk``) about 0.23 ns before their clock. The constraints cut the hold check of every
crossing between the two clocks, since they are asynchronous in operation. A capture pulse given to
both clocks at once can therefore load the new request into those flops. Pulse ``reg_clk`` and ``clk``
in separate capture cycles, or mask the 45 command flops in the patterns that pulse both.

Hand-off views
--------------

``make handoff`` collects the views of the routed block into ``build/handoff``. The block is placed as
one hard macro of 2,978.40 by 1,840.86 um, with its supply pins on TopMetal2.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``maribo_iqc.gds`` (the lanes inside as ``iqc_lane``) and ``iqc_lane.gds``
   * - abstract
     - ``maribo_iqc.lef`` and ``iqc_lane.lef``
   * - timing
     - ``maribo_iqc_slow.lib``, ``maribo_iqc_fast.lib`` and ``maribo_iqc_typical.lib``, and the same
       for ``iqc_lane``; each corner's view is written in a session of its own
   * - netlist
     - ``maribo_iqc_flat.v``, the routed netlists of the top and the lane together
   * - parasitics
     - SPEF of each level at the slow, typical and fast corners, from the sign-off extraction
   * - constraints
     - ``maribo_iqc.sdc`` and ``iqc_lane.sdc``, every mode, and a resolved file for each level and
       mode (``maribo_iqc_func.sdc``, ``iqc_lane_shift.sdc`` and so on)
   * - record
     - ``commit.txt``, the commit that ``make handoff`` ran from
   * - test
     - the chain lengths and scan order of each level, which *Maribo-IQC test description* gives as
       one flat order

The top's timing views leave out the block's own exceptions between ``clk`` and ``reg_clk``. Every
register port input is first registered in the ``reg_clk`` domain, so these exceptions bind only paths
inside the block, and leaving them out can only make a view tighter.

``commit.txt`` gives the output of ``git rev-parse HEAD`` and lists every uncommitted change in the
tree, or says there was none. The views match that commit only when the list is empty, because make
rebuilds a layout stage whenever the content of its inputs changes. Note that the SPEF files are
copied from the last sign-off run, which the record does not name.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

``constraints/maribo_iqc.sdc`` needs ``SIGNOFF_MODE`` and the sign-off command's helper, which places
each port budget at the mean clock arrival of the level's registers. The resolved files need neither.
Each is written by OpenSTA's ``write_sdc`` in a session with the level's routed netlist and its SPEF at
the slow and fast corners, with the mode set, so that it holds the mode's clock periods and case
analysis as plain commands. The budgets then refer to the clock pin of one register of the level, the
one nearest the mean arrival at both corners, for example::

    set_input_delay 3.5000 -clock [get_clocks {clk}] -max -add_delay \
        -reference_pin [get_pins {u_engine.factor0[4]$_DFFE_PP_/CLK}] [get_ports {in_data[0]}]

A resolved file is therefore valid only with the hand-off netlist. Read it after linking and before the
SPEF files, since a port load set after a parasitics file is not timed until that file is read again.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check-views`` holds the abstract and timing views to the layout they stand for, and
``make handoff-check-views-case`` gives each comparison a broken copy that it must refuse: the top's LEF
with ``in_valid`` moved 3 um off the west edge and the die width changed by 3 um, the top's GDS with an
NWell box 0.24 um past the west edge and a copy of it without its die box, and the top's slow timing
view with the delay tables of ``reg_ack`` scaled by 1.5.

The LEF of each level, the lane's abstract and the top's, is read against that level's GDS. The outline
given by SIZE and ORIGIN must match the top cell's ``prBoundary.boundary`` shape (189/4), which the GDS
merge writes from the DEF's die area, and no shape on a metal or via layer may lie outside it. Every pin
shape in the LEF must match a shape on the pin layer of the same metal (``Metal2.pin`` is 10/2, and so on),
and the GDS must carry the pin's name as a label on that metal's text layer (``Metal2.text``, 10/25) inside
one of the pin's shapes. Each pin is reported as matched, missing (no labelled shape of its name on that
layer) or displaced (labelled, but away from the LEF's shape, with the offset). The LEF and the GDS are
written from the same routed database, so the tolerance is 5 nm, the kit's manufacturing grid. No layer
at all, wells and implants included, may reach past the boundary shape, to the database unit. The check
names every layer that does, with its reach past each edge and where along the edge, and it stops as
failed when the GDS has no single boundary box.

The top's slow and fast timing views are compared with flat timing of the same layout: sign-off's
netlists of the top and the lane, and sign-off's extraction of each level at that corner, the lane's read
under each of its four instances. OpenSTA times both sides in one environment: the clocks, the 5% OCV
derating, ``test_mode``, the driving cell and the loads of the top's constraints in the layout's own mode,
with every port budget at 0 and no uncertainty, so that a slack reads directly as a constraint or a
delay. For each port and edge the check compares an input's setup and hold against its clock, and an
output's late and early delay from its clock. The tolerance is 50 ps or 5% of the flat figure, whichever
is larger. These are the hold uncertainty and the OCV derating, the margins that the constraints already
carry for effects that timing does not model, so an error of the view within them is covered and one
beyond them is not.

Both LEF views pass, and every arc of the top's slow and fast timing views lies within the tolerance
of flat timing, the worst 16 ps at slow and 11 ps at fast (release 2.0, run 027; release 1.5: 12 and
7 ps). The views are written from sign-off's extraction at each
corner, one corner in a session, without the driving cell. Until release 1.2 the ``in_data`` pins met the
long wires to the distributor straight, up to 0.40 pF, which a view can give only as a pin load, and
the slow view missed flat timing by up to 0.131 ns on those inputs. Each input now meets a buffer next
to its pin (see Pins).

Note that the layout's mode leaves ``scan_en`` free, so the views time it at the core clock. ``scan_en``
is static in every mode, so the chip's constraints should hold it by case analysis.

Checks of the netlist and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two checks read the hand-off files as they stand and pass only on a complete run.

``make handoff-check-equiv`` proves ``maribo_iqc_flat.v`` equal to the RTL with ``scan_en`` held low,
from reset. It splits the file into its two modules and proves them level by level: ``iqc_lane``
against the lane's RTL, and ``maribo_iqc`` against the top's RTL with the lane as a black box compared
at its pins. We prove by level because the four lanes are one module, so one proof covers all four,
and because each level keeps the hints of its own synthesis, where the top was synthesized with the
lane as a black box. The scan outputs are taken off both sides, since the RTL ties them low. A proof
that ends undecided fails. The lane's proof holds ``rst_n`` low for two ticks of ``clk``. The top's
holds it for one tick of ``clk`` and one of ``reg_clk``, both running, because the equivalence tool
counts reset ticks of two clocks only that way.

``make handoff-check-timing`` starts OpenSTA from the flat netlist, the kit's Liberty, each level's
SPEF (the lane's under every lane instance) and the resolved constraints, in one session for each mode
and corner. It compares the worst setup slack at the slow corner and the worst hold slack at the fast
corner with the figures in the top's sign-off report, and fails when one differs by more than 20 ps or
when a net with a load has no parasitics. Sign-off times the top with the lane's timing view, so the
comparison takes only the paths that the top sees: its own, and those into and out of the lanes.
Paths that start and end inside one lane belong to the lane's sign-off and are only reported.

Each check is seen to fail on a bad input. ``make handoff-check-equiv-case`` turns one exclusive-or
of a lane's datapath into an or gate (``tests/cases/handoff_flat_gate.sed``), and
``make handoff-check-timing-case`` cuts the core clock period of the functional constraints to
7.5 ns (``tests/cases/handoff_clock_cut.sed``) and, in a second session, leaves out the lanes' SPEF.
Without the lanes' SPEF the worst setup slack at the top still matches sign-off, so only the
annotation check catches that case.

Both checks pass on release 2.0's hand-off, whose ``commit.txt`` names ``d92db88`` with no uncommitted
change (run 027). The flat figures agree with the top's sign-off report to within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at fast
   * - ``func``, ``capture``, ``mbist``
     - 0.1878 ns
     - 0.0332 ns
   * - ``shift``
     - 1.3944 ns
     - 0.0332 ns

Outside shift the worst setup path runs in ``clk`` from the top's MBIST expected-data register to the
reference table's fail flop (``u_wide_tables.u_march.expected_captured`` to
``u_wide_tables.u_check_reference.fail``); in release 1.5 it was the MBIST write data into the far
macro, which now has a copy of its flop beside each macro. In shift it is ``rst_n`` into the reset of
an output flop, under its 8.68 ns bound. In every mode the worst hold path runs from the register
block's ``command_data`` into the reference SRAM's ``A_DIN`` pins. The open outputs of the unused
spares and of a few repair buffers, 1,120 drivers in the flat netlist, drive no load and have no
parasitics.

Spare cells
-----------

The block carries spare cells, 15 groups in each lane and 16 along the top's band, so that a logic fix
after tape-out can be made in the metal and via masks alone. Each group holds two inverters, two
size-4 buffers, two NAND2, two NOR2, an AOI22, an OAI21, a MUX2, an XOR2, a delay cell, a diode and
two scan flops with reset, all named ``spare_NN_ROLE``, with every input tied and every output open.
The spare flops are clocked by ``clk`` through the tree and stay out of the scan chains until a change
uses one. *Maribo-IQC specification*, Spare cells, gives the plan and the spacing.

Release 1.5 was such a change on release 1.4: the frame slip status bit, ``STATUS.frame_error``, with
``ID`` version 0x02, made from 14 spare gates and one spare flop on release 1.4's base layers. Release
2.0 carries the same function in its RTL, so those gates are ordinary logic of its netlist, and its
spares are placed afresh, all of them unused. Release 2.0 is a new set of masks, base layers
included; it takes release 1.5's place in the chip through its outline and pins, not its masks. So is
release 2.1, whose gates change the netlist of both levels; its spares are placed afresh and unused.

Known limits
------------

- DRC at sign-off runs without the kit's density rules, so the chip's fill must bring every layer
  within them. LVS treats the SRAMs as the kit's black boxes.
- The drop figures are static, with ideal supplies at the block's TopMetal2 pins.
- A capture pulse given to ``clk`` and ``reg_clk`` at once can load the register port's request into
  the 45 command flops (see Test).
- In ``test_mode`` both resets come from the ``rst_n`` pin, so the tester holds it inactive around
  capture edges.

Maribo-IQC 4K
-------------

Maribo-IQC 4K serves the analyzer with a 4,096-point FFT on the 460.8 MS/s converter. It is one hard
macro, ``maribo_iqc_4k``, with four ``iqc_lane_4k`` lanes inside, and its modules, GDS cells, abstracts
and timing views carry those names, so that a chip's library can hold both products. Its function,
registers, power grid and test protocol are the base product's with the differences below. The
figures are those of release 3.1's layouts (run 038 of the project's run records).

.. list-table::
   :header-rows: 1

   * - item
     - Maribo-IQC, release 3.1
     - Maribo-IQC 4K
   * - FFT, beats a frame, bins a lane
     - 2,048 points, 512, 512
     - 4,096 points, 1,024, 1,024
   * - ``clk``
     - 122.88 MHz (8.138 ns)
     - 115.2 MHz (8.68 ns)
   * - ``reg_clk``, scan shift, port delays
     - 50 MHz, 25 MHz, the budgets under Constraints
     - the same
   * - latency
     - 11 cycles
     - 11 cycles
   * - ``ID``
     - 0x4951020E
     - 0x4934030E
   * - lane tables in the register window
     - 512 words, ``TBL_INDEX`` bits 8:0
     - 1,024 words, ``TBL_INDEX`` bits 9:0
   * - calibration deadline
     - 512 cycles
     - 1,024 cycles
   * - pins
     - 379, on the edges given under Pins
     - the same names on the same edges
   * - die
     - 2,978.40 by 1,840.86 um
     - 3,567.84 by 2,230.20 um, 7,957,097 um2 (1.600:1)
   * - MBIST run
     - exactly 10,263 cycles with the engine idle
     - exactly 10,271 cycles with the engine idle, at most 12,000
   * - constraints
     - ``constraints/maribo_iqc.sdc``
     - ``constraints/maribo_iqc_4k.sdc``, by mode as under Constraints
   * - hand-off
     - ``make handoff``
     - ``make PRODUCT=4k handoff``, the same views under the 4K's names

The beat input stays on the west edge, the corrected beat on the east edge, and the register port,
clock, reset and test pins on the south edge, and every input but the clocks meets a buffer beside its
pin as in the base product. The pins' places along the edges follow from the 4K's own floorplan, so
the chip must take them from the 4K's LEF and not from the base product's.

The test controller drives the 4K as the base product: the same modes, the same use of ``test_mode``
and ``scan_en``, the capture pulse one core period after the last shift edge, ``clk`` and ``reg_clk``
pulsed in separate capture cycles, and the MBIST fail bits read only with ``done``. The MBIST run takes
10,271 cycles with the engine idle, so the controller should allow 12,000 core cycles before it takes a missing
``done`` as a failure. The 4K's chain lengths and scan order come from its own layout and its own test
description.

Outline and pins
~~~~~~~~~~~~~~~~

From the 4K's routed top and lane (``make PRODUCT=4k handoff`` and its checks).

.. list-table::
   :header-rows: 1

   * - item
     - target
     - measured
   * - die
     - at most 7,962,000 um2, about 1.6:1
     - 3,567.84 by 2,230.20 um, 7,957,097 um2, 1.600:1
   * - lane outline
     - at most 1,760,000 um2, four in one orientation
     - 889.44 by 1,973.16 um, 1,755,010 um2, all in orientation N with their origins at x = 0,
       892.80, 1,785.60 and 2,678.40 um and y = 257.04 um, 3.36 um apart
   * - band
     - 257 um along the south edge
     - 257.04 um
   * - ``in_`` pins, west edge
     - the beat input
     - on the west edge, in release 1.5's order
   * - ``out_`` pins, east edge
     - the corrected beat
     - on the east edge, in release 1.5's order
   * - ``reg_*``, ``clk``, ``rst_n`` and test pins, south edge
     - as in the base product
     - on the south edge, in release 1.5's order; all 379 pins checked by ``make PRODUCT=4k
       check-pins``, and the LEF's 379 pins match the GDS within 5 nm
   * - layers past the die
     - none
     - none at either level

Power by window
~~~~~~~~~~~~~~~

From the 4K's routed netlists at the typical corner, by the base product's method (``make PRODUCT=4k
power-windows``). No power target is set for the 4K. The top's own column holds its cells and its
three 64x64 macros.

.. list-table::
   :header-rows: 1

   * - window
     - each lane (mW)
     - the top's own cells (mW)
     - block (mW)
   * - frames, while beats stream
     - 34.613
     - 15.173
     - 153.627
   * - between frames
     - 2.604
     - 5.233
     - 15.648
   * - whole workload run
     - 26.525
     - 12.649
     - 118.749

Test description
~~~~~~~~~~~~~~~~

From the 4K's final layout and its MBIST runs (``make PRODUCT=4k test-description``, and the
netlist runs with routed delays).

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - measured
   * - scan chains and their lengths
     - at most 600 flops a chain, 149 a lane segment
     - 16 chains: 14 of 515 flops, one of 514 and one of 91 on ``reg_clk``, with lane segments of
       at most 113 flops (*Maribo-IQC 4K test description*)
   * - MBIST run with the engine idle
     - at most 12,000 cycles
     - exactly 10,271 cycles
   * - MBIST run on the routed netlists, slow and fast
     - at most 12,000 cycles, each planted fault setting its own fail bit alone
     - 10,316 cycles to the done read-back at both corners with routed delays, each of the 15 stuck
       cells and each of six faults of one port of a lane table (a read bit, an address bit and a
       write coupling, on port A and on port B) setting its own fail bit alone
