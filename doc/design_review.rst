Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. A second review of the plan added three cases (S1 to S3), and the review of the floorplan at 56%
utilization with lanes a few microns apart added three more (F1 to F3). The review of release 1.0's
runs, constraints and views added V1 to V11, and the work after release 1.2 on the own checks that
still failed added V12 to V16. The review of release 1.3 added V17 and V18, and the review of the plan
for spare cells and a metal-only change (releases 1.4 and 1.5) added M1 to M5; M6 and M7 were found
while building it. The review of the 122.88 MHz grade (release 2.0) against release 1.5's records and
a run of the bench at 8.138 ns added T1 to T5. The review of release 2.0 added K1 to K4, and the review
of the plan for power and area recovery (release 2.1) added U1 to U5. Each row gives the failing case,
its severity, the fix that the specification now carries, and the test or run that covers it. The state
of each test is in the README's results table and in runs/. The rows of release 3.0, which adds
Maribo-IQC 4K, and of release 3.1, which mends the reset against table accesses, stand in tables of
their own at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A tone at bin 100 needs x, y_tone, y_image and the A and B words, 152 bits at a B width of 12,
       but two 64-bit capture words hold 128.
     - high
     - Capture only x, y_tone and y_image; the engine reads A and B through the table ports inside a
       pipelined schedule of at most 6 cycles per tone.
     - Bench run with 64 tones in consecutive beats and with tones in the last 64 beats, checking every
       updated word against the model and its deadline.
   * - R2
     - A table read is in flight in the core when ``reg_rst_n`` pulses. The port then accepts a write,
       and the core's acknowledge of the read completes the write, which never executes.
     - high
     - The core reports a busy level into ``reg_clk``; after its reset the port accepts nothing until
       that level has been low for 4 cycles.
     - Bench reset run: ``reg_rst_n`` during a table read in flight, then a write in the first cycle
       the port accepts one.
   * - R3
     - The register that carries ``rst_n`` to each lane is a scan flop, so shifting 1010 resets the lanes
       every other cycle.
     - high
     - In ``test_mode`` every asynchronous reset comes from the ``rst_n`` pin, selected after the
       synchronizers and the lane reset registers.
     - Scan shift simulation through every chain with alternating patterns, on the routed netlist.
   * - R4
     - With the datapath north of the macro stack, about 276 to 400 nets had to pass the macros through
       an 80 um corridor of about 333 Metal2 and Metal4 tracks.
     - high
     - The datapath sits in the south logic band with the ports and faces the A macro; B and spur face
       a small north band with their capture, table-port and MBIST compare logic, so about 150 nets
       cross.
     - Lane global route without overflow, the corridor crossing count held to 60% of its tracks by
       the floorplan check.
   * - R5
     - MBIST starts with 64 tones pending; engine write-backs land in words that the March has written
       and a good macro fails. The macro also forbids an access next to a ``BIST_EN`` change.
     - medium
     - The start stops the matcher and engine, holds table accesses and beats, waits for idle ports,
       and changes ``BIST_EN`` only with all enables low around it.
     - Bench MBIST run with tones pending and table writes queued, and the macro model's assertion on
       enables around a ``BIST_EN`` change.
   * - R6
     - A register write to A[100] meets the port A read of beat 100 and is held in the lane; the next
       access finds the hold full and is lost.
     - medium
     - The top delays any ``tbl_`` access that would meet a port A read of the same word; lanes accept
       every access on arrival.
     - Bench run with register table writes and read-backs during traffic and calibration, and the
       macro model's assertion that two ports never access one word in one cycle.
   * - R7
     - The last element of a chain was lane 3's lockup latch, launching at the falling edge against a
       20 ns output budget (slack about -0.6 ns).
     - medium
     - Each chain ends in a rising-edge flop at the top next to its ``scan_out`` pin.
     - Shift-mode timing at sign-off, and the scan shift simulation with the lane clocks skewed apart.
   * - R8
     - Eleven register stages give 11 cycles, not 10, and registering the index at the lane pin made
       it 12.
     - medium
     - The index is registered at the lane pin and the merge register is dropped; the latency is 11.
     - Every bench run checks the latency of every beat; the workload run prints it as a figure.
   * - R9
     - With a tone bin blanked, y_tone is 0 and A grows without bound; with a spur s = t at the tone
       bin the loop settles 6 dB off.
     - medium
     - The taps carry the rounded result before the spur stage.
     - Bench calibration run with tone bins blanked and with a spur vector there.
   * - R10
     - Three macros and the bands filled the lane to within 0.7 um; two macros abutted with Metal2
       obstructions 0.06 um apart against a 0.22 um rule.
     - medium
     - A 10 um halo around every macro.
     - The floorplan check (halos and keep-outs) in CI, and DRC at sign-off.
   * - S1
     - Only the stored A and B carry state between frames. At mu = 1/4 and a tone at a quarter of full
       scale the loop gain is 1/64, so a B error of 30 LSB gives an update of 0.47 LSB, which rounds to
       0 for ever.
     - medium
     - Each update adds a pseudo-random fraction from a 32-bit LFSR before the shift, so the rounding is
       stochastic and small updates act on average. The generator is specified bit for bit.
     - Bench dither run: B starts 30 LSB from its null at a loop gain of 1/64 and follows the model
       toward it.
   * - S2
     - If B and spur table accesses pass a further register in the north band, a write to B[101] sent
       with the read of index 100 meets the read of 101 one cycle later, which the collision check
       does not see.
     - medium
     - Both ports of all three macros are driven straight from the lane pin registers, so an access at
       the pins in cycle c reaches every macro at the end of cycle c + 1.
     - Bench table-port run with writes to the beat index plus one during traffic, under the macro
       model's collision assertion.
   * - S3
     - A ``reg_rst_n`` while a write waits in the core lets the host change the address and data that
       the core still samples; a ``rst_n`` while the acknowledge crosses clears the read data before
       ``reg_ack`` rises.
     - medium
     - The request fields are held in ``reg_clk`` flops without reset, loaded once per transfer, and the
       read data in ``clk`` flops without reset. The core's acknowledge level is not reset by ``rst_n``,
       so a transfer whose acknowledge is crossing completes with valid data.
     - Bench reset run: the host drops its fields at ``reg_rst_n`` with a write waiting, and ``rst_n``
       falls while an acknowledge crosses.
   * - F1
     - With no channel wide enough for a pair of straps, the grid builder cuts every core strap of the
       top at the lanes, so no TopMetal1 strap joins the TopMetal2 straps over the band to those over
       the lanes, and the lanes' supply pins are cut off from the band's (the grid check's PSM-9098 on
       VDD and VSS).
     - high
     - One TopMetal1 strap of the top in each channel, up the whole die, using the 3 um that the lane
       abstract leaves open along its edges, with a via onto each TopMetal2 strap of its net.
     - The power grid check that ends the top's grid stage, and LVS at sign-off.
   * - F2
     - The lane's last TopMetal1 strap stood 0.82 um inside its east edge, so the VSS strap on the
       boundary between lanes 1 and 2 shorted to lane 1's VDD pin, and the VDD straps' vias stood too
       close to those of the lanes' pins (82 violations at the top's detailed route).
     - high
     - The lane's TopMetal1 straps start a quarter pitch in, so the outer ones stand at least 18 um
       inside its edges.
     - The top's detailed route with no violation, and DRC and LVS at sign-off (run 012).
   * - F3
     - Abutted lanes put the n-wells of one lane's last row 0.48 um from those of the next lane's
       first row, and 0.8 um from the n-well at the west edge of its SRAMs, where the kit asks 3.2 um
       between n-wells of different nets (330 violations each of NBL.c and NBL.d at the top's DRC).
     - high
     - Channels of 3.36 um between the lanes, which leave 3.84 um between the rows' n-wells and 4.16 um
       to the SRAMs'; the band loses two rows to pay for them.
     - DRC at sign-off (run 012).
   * - V1
     - The four-state simulator's log can end in the bench's pass line after an SRAM model's error,
       since the models raise an error that the bench's last line does not count.
     - medium
     - The models and BIST guards count their errors in the bench's package, the last line reports
       them, and a bench run stops at its first error.
     - ``make sim-model-error-case`` with a planted model error (run 017).
   * - V2
     - Mutants 27, 94 and 107 of the lanes' MBIST controllers survive the top's draw with no test and no
       proof that they have no effect.
     - medium
     - None in the design or the draw. Each is proven on the unit that holds it: 27 and 94 equal at
       the ports and macro pins, 107 equal except on BIST address pins while the macro ignores them.
     - ``make mutant-proofs`` and its bad cases (run 017).
   * - V3
     - Sign-off's RTL check rests 216 lane and 73 top compare points, the upper bits of radix-4
       products, on random cycles.
     - medium
     - Separate proofs: the lane's netlist register by register, the top's from reset, the engine
       alone register by register.
     - ``make product-proofs`` and its bad case (run 017). The top's 73 points are not proven register
       by register in the top's own netlist.
   * - V4
     - The bench preloads most tables into its own SRAM models, so a full load through the register
       port, as software does it, is tested for one table only.
     - medium
     - Test ``register_load``: all 12 tables and the reference list through ``reg_*``, then traffic and
       calibration against the model and a read-back of the tables and the capture buffer.
     - Bench test ``register_load``, in every sign-off bench run (run 017).
   * - V5
     - A lane sign-off run stopped after its bench line with no verdict and no exit status.
     - low
     - Every run gets a folder and log of its own, so that a stopped run can be read.
     - Open: the remains were overwritten. A kill or time limit of the whole command from outside is
       the likely cause (run 017).
   * - V6
     - The flow timed routed wires at nominal capacitance, while sign-off scales it by 1.12 at slow and
       0.88 at fast, so the top's worst path read 0.44 ns better in the flow and repairs rested on
       figures that sign-off did not share.
     - high
     - The flow reads its extraction as a copy for each corner, scaled as sign-off scales it, in the
       routed reports, the ECO and the lane's timing views.
     - ``make timing-correlation`` and its bad case (run 016).
   * - V7
     - Long band wires driven by small cells carried transitions up to 2.1 ns, and the specification set
       no limit.
     - medium
     - A limit of 2.0 ns in both levels' constraints, repaired by the flow and judged by sign-off.
       Tighter limits cost repeaters beyond the utilization target.
     - ``make check-slew`` and sign-off's electrical check (run 016).
   * - V8
     - Flat timing read the lanes' SPEF before the top's, leaving 1,107 drivers across the lane
       boundaries with the wires of one level only.
     - high
     - The top's SPEF first, then each lane's, and a check that fails on any partial annotation.
     - ``make check-flat-timing-case`` (run 017).
   * - V9
     - The top's equivalence proof started from reset with no clock tick counted, since the tool ignores
       a tick count for two clocks.
     - medium
     - One tick of ``clk`` and one of ``reg_clk``; a proof that reports no tick fails.
     - ``make handoff-check-equiv`` and its case (run 017).
   * - V10
     - The layout times func with ``test_mode`` held low, so no stage timed ``rst_n`` through the test
       bypass to every reset pin, whose one-period bound sign-off found 1.84 ns short in shift and
       capture, down a chain of small repair buffers.
     - high
     - A capture-mode repair after the clock trees and a capture-mode ECO after the routed ECO, which
       makes every small buffer on a late reset path size 4 and repairs the rest.
     - Sign-off's slack in shift and capture (runs 016, 018, 020).
   * - V11
     - The router's extraction gives the clock tree's non-default-rule nets less than half the
       resistance that sign-off's does, so the flow read hold into 15 output registers 65 ps better
       than sign-off.
     - high
     - A hold check by OpenROAD's extractor and timer after the ECOs, and a hold ECO at every endpoint
       it finds under 0.03 ns; the lane's views read the same extraction.
     - Sign-off's hold at both levels (runs 016, 018, 020).
   * - V12
     - Flat timing ran the constraints' helper in a session of both levels, which took the lanes'
       registers into the mean clock arrival of the top's port budgets; the input budgets then stood
       0.15 ns earlier at the fast corner than sign-off and the hand-off place them, and flat hold
       missed by 12 ps on 26 beat registers where sign-off read +0.056 ns.
     - medium
     - Flat timing reads the top's constraints resolved per mode in a session with the lanes as
       their views, as the hand-off writes them, and reads the parasitics once, after them.
     - ``make check-flat-timing`` and ``check-flat-timing-case`` (runs 021 and 022).
   * - V13
     - The timing-driven placement buffered the long ``in_data`` nets far inside the band, so each of
       those pins met 0.40 pF of wire, which a timing view gives only as a pin load; the top's views
       missed flat timing by up to 0.131 ns at slow.
     - high
     - A buffer next to each input pin but the clocks, kept from later repairs, so the chip's
       driver sees one cell and the long wires lie inside the block.
     - ``make handoff-check-views`` and its case (runs 021 and 022).
   * - V14
     - The router's timer times a gate's inputs that carry one signal as switching together, which
       sign-off does not; in capture mode it read the lane's adder paths up to 0.79 ns slower than
       sign-off, and the capture repair rested on those figures.
     - medium
     - Every layout stage times the inputs one by one, as sign-off does; the correlation compares
       capture on its own.
     - ``make timing-correlation`` and its case (runs 021 and 022).
   * - V15
     - The generated test description and scan order were not checked against the layout they
       describe, and release 1.2 handed off those of release 1.1's layout.
     - high
     - ``make docs-current`` generates them and the lane budgets table again from the final
       layout and fails on any difference from the committed files.
     - ``make docs-current`` and its case (runs 021 and 022).
   * - V16
     - The plan puts the input register at the west end of the band by the ``in_`` pins and the output
       register at the east end; held there, the 256 beat wires between the band's ends and the lanes
       need about 5,000 um2 of repeaters, and the top's utilization rises to 56.02% against 56%.
     - medium
     - The placer places both registers between their pins and the lanes; each input meets a buffer
       beside its pin, so the block's views carry the long wires.
     - ``make check-layout-targets`` and ``make handoff-check-views`` (runs 016, 021 and 022).
   * - V17
     - The README's table of targets had no row for hold buffers, a budget of the specification; the own
       check measured 1.35% in the lane and 1.64% at the top (run 022).
     - low
     - The table gives the hold buffers' share of cell area against the 10% budget.
     - ``make check-layout-targets`` (runs 023 and 024).
   * - V18
     - The drop figures were given as a share of 1.20 V while the slow corner runs at 1.08 V, and the
       specification did not say which supply the 2% and 1% shares are of.
     - low
     - The specification gives the shares of the nominal 1.20 V at the typical corner, where sign-off
       figures drop, with their values in millivolts and against 1.08 V.
     - Sign-off's ir check and ``make check-ir-mbist`` (runs 023 and 024).
   * - M1
     - A metal-only change destroys the wires of the nets it touches and routes them again on the
       routed top. The router then also moves neighbouring wires and clock trunks, whatever their wire
       type, and the top's hold slack at fast is about 0.03 ns, so a trunk moved 30 ps later on a
       capture clock breaks hold with no cell left to mend it. The spares had no delay cell or diode.
     - high
     - The changed nets are routed in a scratch session from the DEF, every other net held as special
       wiring, and only their wiring is spliced into the patched DEF. Each spare group has a delay cell
       and a diode.
     - Sign-off's frozen check with base layers kept, and ``scripts/def_compare.py`` on the ECO's DEF,
       which lists every net whose wiring changed and fails unless that is the changed nets alone; its
       case moves one other wire and one cell (run 024).
   * - M2
     - The lane had 1,826 um2 of headroom to 56% (652,365 um2 over 1,168,198 um2), not the 2,300 um2 of
       the rounded 55.8%, and 16 groups take about 4,560 um2. The hold buffers cannot give it back,
       since the worst hold slack is less than one delay cell.
     - medium
     - Shared tie cells and the lane's routed area recovery make the room, and the specification
       derives both group counts from the spacing.
     - ``make check-layout-targets``, utilization with the spares counted (runs 023 and 024).
   * - M3
     - A spare flop kept from optimization stops the clock tree builder (ODB-0370), and spare flops in
       place before stitching are picked up by both stitch scripts: the top's stitch stops at a flop
       with no known clock, and the lane's stitches them in with their clocks tied, so their segments
       stop shifting.
     - medium
     - Spare flops are left free until the clock tree stands and are kept from the repairs by name
       after it; the spares go in after detailed placement, and the stitch scripts skip every
       ``spare_`` name.
     - Scan shift on the release 1.4 netlists with the chain lengths of release 1.3, and the clock
       tree stage completing with the spare flops as sinks (run 023).
   * - M4
     - With the spare flops' clocks tied, a change must connect one to a clock net. A leaf that already
       drives 8 sinks breaks the fanout limit with a ninth, and on the branch above the flop is clocked
       more than 0.3 ns ahead of the top's mean.
     - medium
     - The spare flops are clocked from the start, sinks of the nearest leaf and balanced with the
       registers; data, scan and reset pins are tied, so a change never touches a clock net.
     - Sign-off's clocks check and ``make check-skew`` at both levels with the spare flops among the
       registers (runs 023 and 024).
   * - M5
     - The register file's command flops load from the ``reg_clk`` request flops of the last chain, so
       they stand together, and the nearest chain to a new flop there may be the ``reg_clk`` chain,
       which would mix clock domains with no phase between them.
     - low
     - The new flop joins the nearest ``clk`` chain, which grows to at most 507 flops.
     - ``scripts/scan_insert.py``, which fails an insertion into the last chain and its case, and scan
       shift and capture on the release 1.5 netlists (run 024).
   * - M6
     - The plan's group has one tie-high and one tie-low cell for 34 inputs, but the kit's fanout
       limit of 8 holds for tie cells too, and sign-off's electrical check times it.
     - medium
     - Five tie cells a group, none driving more than 8 pins, and an ECO keeps each tie net at 8 pins
       or fewer when it moves a spare's input or ties a gate's.
     - Sign-off's electrical check at both levels (runs 023 and 024).
   * - M7
     - With every other net held as special wiring, the clock trunks lose their non-default rule's
       double spacing, and changed nets routed beside their Metal5 runs over the register file put
       16 fF on one trunk net and 44 ps on the mean clock arrival of the top's registers: lane 0's
       mean then stood 0.320 ns before the top's, against 0.3 ns.
     - medium
     - Thin blockages along the trunks keep the rule's spacing for the changed nets wherever no wire
       lies already, and the scratch route keeps a tenth of Metal5's capacity, so the changed nets run
       east and west on Metal3; the mean moves 8 ps.
     - ``make check-skew`` on the release 1.5 layout (run 024).
   * - T1
     - At 8.138 ns the top has 1,465 um2 of room to 56% at its die. Registering the BIST data,
       address and controls beside each 64x64 macro costs 1,270 to 1,905 um2 of scan flops and some
       340 um2 of delay cells for the macros' input hold, the frame slip logic returns as about
       190 um2 of cells, and every other top path loses 0.542 ns, so the utilization check fails.
     - high
     - Only the write data flop is copied, once for each top macro (about 130 um2, no cycle). The
       top's area is measured in a trial at 8.138 ns before anything else changes, and room is taken
       in a fixed order: flops only where a path needs them, recovery that stops at the flow's margin,
       hold mended by clock arrival before delay cells, then fewer top spare groups. The die stays.
     - The utilization check at 56.0% or under with spares counted on the routed top, and sign-off
       setup at or above zero in func, capture and mbist at slow (runs 025 and 026).
   * - T2
     - The march sequencer serves the lanes and the top. A register stage on its BIST pins moves the
       compare strobe, so the last word's compare falls after the run control has taken the fail
       bits; keeping it adds a state and the idle-engine run takes 10,264 cycles, not the bench's
       10,263.
     - high
     - The sequencer keeps its stages. The top's copies of its write data flop (T1) load in the same
       cycle as the one flop before, and any further register stage for the BIST pins goes into the
       top's own controller side. The run stays exactly 10,263 cycles with the engine idle and at most 10,400
       with tones in flight.
     - The bench at 8.138 ns (``MBIST run of 10263 cycles``, BENCH PASS), and netlist MBIST runs
       with a stuck cell in the last word read of a lane table and of a top table, which must set that
       macro's fail bit alone (``make netlist``, ``make netlist-sdf``, run 027).
   * - T3
     - The gate-level MBIST and reset benches clocked at 8.68 ns whatever the constraints said, and
       their late-read bad case planted 9.5 ns, so a read arriving at 8.3 ns, late at 8.138 ns, would
       pass the netlist MBIST run with routed delays.
     - medium
     - The netlist benches take the period from the constraints through the Makefile, the settling
       time follows it, and the bad case plants a read 8.2 ns after the macro's clock pin, which fails at
       8.138 ns and passes at 8.68 ns with the routed delays of either corner (a read at 8.0 ns was
       caught at slow but not at fast). Scan capture with routed delays takes its capture edge one core period
       after the last shift edge.
     - ``make netlist-sdf`` at slow and fast logs 8.138 ns and passes, and ``netlist-sdf-mbist-case``
       refuses the late read at both corners (run 027).
   * - T4
     - At 8.138 ns the bench's ``mbist_faults`` run read ``MBIST_STATUS`` 00020001 during the run: the
       run control loaded the fail bits on leaving RUN and set done only on leaving FINISH, and a
       status read fell between the two. At 8.68 ns no read had fallen there.
     - medium
     - The fail bits read as 0 until done is set, and the interface says so. Release 1.5 lists the
       window among its known weaknesses, and the integration notes tell the test controller to read
       the fail bits only with done.
     - The locked bench at 8.138 ns (``mbist_faults`` passes), and ``make sim-cases``, which refuses
       a copy of the RTL that shows the fail bits before done.
   * - T5
     - The lockup latches between the lanes' scan segments time half a cycle. At 8.138 ns they lose
       about 0.27 ns, and ``u_lane1`` ``scan_in`` falls from 0.320 ns of flat slack to about 0.05 ns,
       under the layout's 0.1 ns aim.
     - low
     - The path is listed with the paths where the period bites, and the flat timing run reports it.
     - Flat timing at 8.138 ns in every mode, with the lockup latch paths at or above zero at both
       corners (``make check-flat-timing``, runs 025 and 027).
   * - K1
     - Release 2.0's top stands at 55.90% with 761 um2 to spare, carries 14 spare groups instead of
       16, and its area moves by several thousand um2 from one layout of the same netlist to the next
       (run 026), so any change to the top can push it over 56%.
     - high
     - Each of the top's banks that loads on one condition gets its own clock gate in place of its
       hold muxes, and the banks that load on every cycle but matter only with a valid beat, a tone or
       an access are gated on it. Synthesis gives 16,087 um2 less cell area, and the top carries 16
       spare groups again.
     - The own utilization check at 55.0% or less with spares counted, 16 groups and every cell within
       about 200 um of one; the run records give the area of every top layout made on the way
       (runs 029 and 030).
   * - K2
     - The kit's cells at the ends of the band's rows draw NWell 0.24 um and pSD 0.07 um past the
       top's west and east edges, so the chip must leave room beside the block.
     - medium
     - The band's rows that reach the west or east edge end one site inside it, after the grid is
       laid, so the rails, pins, lanes and macros stay where they were.
     - The hand-off view check fails on any layer past a level's die box, and its case refuses a top
       GDS with an NWell box 0.24 um past the west edge (runs 029 and 030).
   * - K3
     - No power breakdown was recorded, and nothing in the datapath, distributor, merge or register
       block was gated, so the release's power could not be set against where it goes.
     - medium
     - ``make power-windows`` gives the power by class and by unit at both levels, over the whole
       workload run, the frames and the rest.
     - The baseline on release 2.0's netlists (run 028) and the same command on release 2.1's
       (run 030).
   * - K4
     - A fresh clone has no tags, so the README's "built from its tag" cannot be followed.
     - low
     - The README's release table names the commit that builds each release and the commit that
       records its figures and run.
     - The table in the README, read against ``git log``.
   * - U1
     - Gating on valid saves power only in the cycles without beats, which are about 42% of the
       workload run and which the analyzer's FFT does not leave. A whole-run target could be met with
       no saving while beats stream.
     - high
     - The block's power over the frames is the release's target (at most 95% of release 2.0's over
       the same window), and the whole-run figure keeps its 101.0 mW goal with the part of the saving
       that comes from cycles without beats stated beside it.
     - ``make power-windows`` on release 2.0 (run 028) and release 2.1 (run 030), and the goal
       ``power_mw`` in the top's configuration.
   * - U2
     - The top's power adds each lane at the lane's own sign-off figure, so a window set at the top
       alone changes only the top's cells, and the bench prints no time that marks the frames.
     - high
     - A monitor beside the locked bench reads each level's frames from its own netlist's workload
       run. Each window runs at the lane, then at the top with ``macro_mw`` set from the lane's run of
       the same window.
     - At each level the frames and the rest weighted by their lengths against the whole run, within
       1%, and the top's macro power less its 64x64 macros at four times the lane's figure (runs 028
       and 030). The 1% check misses: see the pending list.
   * - U3
     - The A, B and spur capture flops feed the MBIST comparators and load 0 in scan capture, so a gate
       on a read alone would hold them through an MBIST run and in scan capture.
     - medium
     - The table words' gates are open during an MBIST run and in ``test_mode``. The beat capture
       flops stay ungated, since they load on every beat.
     - The locked ``mbist`` and ``mbist_faults`` runs at 8.138 ns, ``make sim-cases`` with a copy whose
       A table gate leaves out the MBIST run, and ``make netlist-sdf`` at both corners with every
       planted fault (run 030).
   * - U4
     - The 64x64 macros' functional write data are 64 separate bits, and a flop beside the pins still
       lacks about 0.3 ns of hold at slow, so moving the launch cannot remove their input hold buffers.
     - medium
     - The lever is dropped, and no room is counted from the input hold.
     - Hold and the hold-buffer area on the 64x64 ``A_DIN`` pins at both corners, and utilization at
       or under 55.0% without that lever (runs 029 and 030).
   * - U5
     - Sign-off's activity comes from a simulation without cell delays, so a removal of registers that
       deepens the adder trees can lower the sign-off figure while the glitches it adds go uncounted.
     - medium
     - A register is removed only if the lane's power from the workload run on the routed netlist with
       typical-corner delays falls as well. Release 2.1 removes no register.
     - ``make lane-power-delays`` on release 2.0's lane and on release 2.1's (runs 028 and 030).

Release 3.0: Maribo-IQC 4K
--------------------------

The plan for the 4,096-point product was reviewed against the requirements and release 2.1's
specification, RTL, constraints, run records and timing views, and the review found V1 to V4 below.
L1 to L3 come from release 2.1's records, read again for the new product. The fixes are planned in the
specification, and each row names the test or run that shows it. The results follow the table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - At 3,570 um wide, the 4K top's own cells and macros at 56% give a band of about 213 um. The
       64x64 macros and their halos take about 84 um of it, leaving about 129 um of rows above them,
       where the 225 um band of run 009, with about 141 um, did not route above the middle macro. The
       4K's beat wires are also about 20% longer.
     - high
     - The band keeps the base product's 257 um, and the die still costs what 56% gives over the whole
       block (at most 7,962,000 um2). The lanes take the difference at about 57% (at most
       1,760,000 um2), and the top's own utilization, about 46.5%, is stated with this reason. A band
       that needs more height takes it from the lanes.
     - The 4K top trial (run 034) routed without overflow, and the utilization check at both 4K levels,
       with the top's figure and its reason in the README.
   * - V2
     - The 1024x32 read budget counted a plain flop's setup. The capture flop is a scan flop with about
       0.32 ns of setup at slow, so 8.68 - 0.26 - 7.86 - 0.15 - 0.32 leaves about 0.09 ns, while run
       025 lost 0.24 ns of the 512x32's budget to wire and skew. Port A reads every cycle, so a longer
       latency does not help.
     - high
     - The 4K lane clocks its macros about 0.25 ns before its registers' mean, within the 0.3 ns bound.
       A capture flop without scan, held at 0 in ``test_mode`` and without the forcing gate, is the
       next lever. The base product's 512x32 budget is restated with the same setup.
     - The 4K lane trial with the 1024x32 views at 8.68 ns (run 033), judged at placement and global
       route before anything else of the 4K is laid out, with the read paths' slack and the macros'
       clock arrival in its record.
   * - V3
     - The plan allowed the 4K's MBIST run 24,000 cycles against the specification's 12,000, since
       March C- on port A and then port B of a 1,024-word macro takes 20,480.
     - medium
     - The bound stays 12,000. The 4K's March works both ports of a macro at once, one reading a word
       while the other writes the word read before it, N + 1 cycles an element, and runs twice with
       the ports' roles swapped: 10,248 cycles plus start and end. Each pass walks the words in its own
       order, so that neighbouring words never meet in one cycle. The base keeps its port-by-port March
       and its 10,263 cycles.
     - The 4K bench's MBIST run within 12,000 cycles, with a stuck read bit, an address fault and a
       coupling fault between neighbouring words planted on each port of a macro, each setting that
       macro's fail bit alone, and the same on the 4K's routed netlists at both corners, and the unit test
       of ``iqc_march_dual``.
   * - V4
     - The base product's sizes are package constants, so one source needs parameters and wrappers,
       which can rename instances, while the floorplan scripts find macros by instance name. A changed
       ``scan_in`` budget also gives the base lane a new layout, where release 2.1's lane has 456 um2
       to spare and the trials of that budget missed its area (run 031). Any of these changes the base's layout, chain order and views, and it is no
       longer a drop-in.
     - high
     - The base's synthesized netlists from the shared source equal release 2.1's, instance and net
       names included, so its DEFs come out byte for byte. The ``scan_in`` budget changes in the 4K
       only. If the base cannot stay identical, it becomes release 2.2 with an area plan of its own.
       The bench takes the FFT size and runs every test of release 2.1's bench at 2,048 points.
     - ``make base-identity`` (run 032), which compares the base's netlists and DEFs from a clean
       checkout with those of commit 4c7d405, and release 2.1's bench as it stood, run on the base's
       RTL and netlists.
   * - L1
     - The lane's constraints give ``scan_in`` the general 3.8 ns, although the lane before launches it
       from its lockup latch half a period late. A chain whose first flop sat 2.1 ns from its pin passed
       the lane's own timing and missed the top by 0.475 ns between ``u_lane1`` and ``u_lane2``
       (``scan_in[11]``, run 031). The 4K's taller lane puts flops farther from the pins.
     - medium
     - In the 4K the input delay of ``scan_in`` is the period less the lane's ``scan_out`` budget,
       plus 0.3 ns of top wire (6.98 ns at 8.68 ns). The base keeps 3.8 ns, since its trials of the
       change missed the lane's area, and lists it among its known weaknesses.
     - The 4K's flat timing in every mode at both corners, with the paths between lanes at or above
       zero, and the 4K's lane budgets table held to the 4K lane's constraints.
   * - L2
     - ``make ci`` takes only the base lane through placement with its floorplan check, so a 4K lane
       that misses its utilization, corridor, halos or pin side would first be found in a full layout.
       Release 2.1's corridor miss was found by that step in CI.
     - medium
     - ``make ci`` also takes the 4K lane through placement with its own floorplan targets.
     - The 4K lane's floorplan check in ``make ci``, and its bad case on a 4K lane DEF that breaks a
       target.
   * - L3
     - The README gives one status and one table of targets, and its known weaknesses mix the current
       ones with some that held only for older releases (release 1.5's status read, release 1.1's
       stopped run), so a reader of release 3.0 cannot tell which product or release a figure or a
       weakness belongs to.
     - low
     - Status, targets and weaknesses by product, the 4K's measured column left empty until its runs,
       the release table with a product column, and the older weaknesses under their releases.
     - The README, read against runs/ and the release table.

Results of release 3.0:

- V1: the 4K top routed with the 257 um band and no overflow in its trial (run 034) and in every
  layout since. The utilization check prints the top's own 46.1% with its reason, and the README gives
  it (run 036).
- V2: the routed 4K lane clocks its macros 0.18 to 0.19 ns before its registers' mean, and the worst
  read path meets with +0.234 ns (``make PRODUCT=4k read-paths``); the lane signs off with setup
  +0.231 ns (run 036). The capture flop without scan was not needed.
- V3: the 4K's MBIST run takes exactly 10,271 cycles with the engine idle; the 4K bench's planted
  stuck, address and neighbour coupling faults on each port each set their macro's fail bit alone, as
  do the 15 stuck cells and six faults of one port (a read bit, an address bit and a write coupling
  into the next word, on each port of one lane table) on the routed netlists at both corners with
  routed delays (run 036). The unit
  test of ``iqc_march_dual`` also plants the couplings that the March cannot see, as listed escapes.
- V4: ``make base-identity`` passes: the base's netlists and DEFs from this source equal those of
  commit 4c7d405 byte for byte (runs 032 and 036), and the base's release run is in run 037.
- L1: the 4K's flat timing meets in every mode at both corners, shift setup +1.288 ns with the paths
  between lanes, and the 4K's lane budgets table matches the 4K lane's constraints (run 036).
- L2: the 4K lane's corridor holds 217 nets on 846 tracks at placement (26%), and ``make ci``'s
  floorplan check on the 4K lane passes with no listed row.
- L3: the README gives status, targets and weaknesses by product, with the older releases' items
  under Releases.


Release 3.1: resets against table accesses
------------------------------------------

A sweep of ``rst_n`` across a register-port write showed a lane table write lost after its
acknowledge, in both products (E1), and the same registers showed that the reset's assertion reached
the SRAM pins at any point of the cycle (E2). The plan that mends both was reviewed against the
requirements again, which added E3 to E15. A row with no fix in the design states the rule that the
specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The base product at 122.88 MHz: lane 1 B word 77 and lane 0 A word 0 hold known values, then a
       ``TBL_DATA`` write of a new value to lane 1 B word 77 meets ``rst_n`` 46 to 64 ns after
       ``reg_req``, held 3 cycles. ``reg_ack`` rises, but neither word holds the value: the register
       block acknowledges a lane write at its grant, and the reset cleared the arbiter's access
       register and the lane's table port registers before the write reached the macro.
     - high
     - Those registers have no reset, so a granted write reaches its macro whatever ``rst_n`` does
       after the grant.
     - Resets run: ``rst_n`` swept in 1 ns steps across a lane table write and its acknowledge, each
       word read back and the macros' writes logged; bench case ``table_grant_reset``.
   * - E2
     - ``rst_n`` falls while a table write is under way. Its asynchronous assertion clears the lane's
       ``B_MEN``, ``B_WEN`` and ``B_REN`` flops while the index and data flops keep their values, and
       at the reference list it clears the register block's state and index, which give ``A_MEN``,
       ``A_WEN`` and the row. The pins move inside the macro's setup or hold window (about 0.32 to
       0.46 ns of setup on ``B_MEN`` at slow), so the word is left old, new or mixed, or the write
       lands in entry 0, and nothing reports it.
     - high
     - ``rst_n`` clears only the synchronizer's first stage, and the second stage and the core and
       lane reset registers take the assertion on clock edges, so the ``clk`` logic enters reset on
       the second edge after the fall; the reset level holds the enables low from that edge (E5).
     - The SRAM models flag any change of an enable, address or data pin away from the clock edge in
       every bench run; the resets run's sweeps; bench case ``reset_assert_async``.
   * - E3
     - A ``TBL_DATA`` request still pending when the core enters reset is executed after the reset in
       the window that the reset left, lane 0's A table at index 0, and not in the word that software
       selected before it.
     - medium
     - No change in the design: the specification executes a pending request after the reset in the
       window that the reset left, and the integration notes tell software to select the window
       again after ``rst_n`` and to count such a write as landed there.
     - The sweeps' points that execute after the reset, which must find the value in lane 0's A word
       0 and nowhere else.
   * - E4
     - The handshake across the reset: if the request synchronizer or the busy level were reset, an
       acknowledge could fall before the register port saw it, or a finished read could be taken for
       the next request after both resets.
     - high
     - No change in the design: the acknowledge, busy level and request synchronizer have no reset,
       as the specification now says, and the acknowledge follows the request down in reset too.
     - Resets run: reads cut at every cycle, the acknowledge seen before, during and after ``rst_n``,
       ``reg_rst_n`` during a read in flight, and one acknowledge for each transfer in the sweeps.
   * - E5
     - The assertion now leaves the reset registers on a clock edge, but the flops that it clears
       change only after the reset tree, and the timer follows no clear arc. With the arcs followed,
       the top's tree, built for its recovery checks, reaches the engine 7.1 ns after the clock, and
       the capture macro's ``A_MEN`` moves 3.8 ns past the next edge's setup time; paths into flops
       without reset, such as the arbiter's command registers, end up to 4.5 ns late.
     - The reset level itself, on timed paths, holds the 64x64 enables low from the entry edge, gates
       the lanes' port A enable register, and stops the arbiter's new accesses and the register
       block's acknowledges and snoops. Flat timing judges
       setup from the reset registers to the SRAM enables and hold through the clears to every SRAM
       pin, in ``func`` and ``mbist`` at both corners.
     - ``make check-flat-timing`` (its reset lines), which fails on the layouts without the gates,
       and the bad case in ``check-flat-timing-case`` (run 038).
   * - E6
     - A 64x64 write could be acknowledged on one edge and reach its macro on a later one, like the
       lane's.
     - medium
     - No change in the design: a 64x64 table is written on the edge that grants the write and raises
       its acknowledge, as the specification now says.
     - Resets run: the reference-list sweep.
   * - E7
     - The matcher's copies of reference entries 0 to 2 could be reset while the reference list keeps
       its contents.
     - medium
     - No change in the design: the copies load only on their rows' writes and have no reset, as the
       specification's Resets table now says.
     - Existing: the reference-list rewrite test (``same_word``) and the resets run's tone checks.
   * - E8
     - ``rst_n`` during an MBIST run clears ``BIST_EN`` and the BIST enables together, against the
       macros' rule of an idle edge on each side of a ``BIST_EN`` change.
     - medium
     - No change in the design: a reset during a run leaves the tables undefined, the one such case,
       and the tables are loaded again after any run; the specification says so.
     - MBIST run cut by ``rst_n`` and then a full run on every macro (``mbist``).
   * - E9
     - The top's equivalence proof holds ``rst_n`` for one tick of each clock, which no longer reaches
       the core's reset pins through the synchronizer.
     - medium
     - No change in the design. Sign-off's equivalence and RTL checks compare every register's reset
       with the RTL's, and in the project's own proofs ``rst_n`` is a free input after the first
       tick, so a later reset passes the synchronizer as in operation.
     - Sign-off's equiv and rtl checks (run 038). Not run: a case of the own proofs with one reset
       value changed.
   * - E10
     - A read granted as the core enters reset could return after a short reset and be taken for
       the request that runs after it.
     - medium
     - No change in the design: a ``rst_n`` of the minimum 2 cycles keeps the core in reset over 3
       edges, more than the 2 registers that a granted access still passes.
     - Resets run: reads cut by ``rst_n`` at every cycle.
   * - E11
     - The register port holds a request raised while the core is in reset, for as long as the reset
       lasts.
     - low
     - No change in the design: the request is neither executed nor acknowledged while the core is in
       reset, as the interface states.
     - Resets run: a request raised in reset and one held across it.
   * - E12
     - The chip team is not told that beats still come out for two cycles after ``rst_n`` falls, that
       the outputs are unknown until the first reset has acted, or what changes in the views.
     - medium
     - Integration notes, Release 3.1 against release 3.0.
     - The integration notes, read against run 038.
   * - E13
     - Scan shift and capture drive the SRAM pins from pattern bits, so the tables are undefined after
       a scan test, and the resets' stages hold pattern bits when ``test_mode`` falls.
     - medium
     - The test description asks for the tables to be loaded again after scan, with ``rst_n`` low for
       at least 2 cycles after ``test_mode`` falls.
     - The test description (``make docs-current``).
   * - E14
     - The specification said that a lane table access is acknowledged at its grant, which holds for
       writes only, and that ``rst_n`` ends an MBIST run at once.
     - low
     - Reworded: reads are acknowledged once their data is back, and a run ends when the core enters
       reset.
     - The specification.
   * - E15
     - A ``rst_n`` pulse shorter than the 2 cycles asked for is not described.
     - low
     - The specification: it may be missed or give a shorter reset.
     - None, the pulse is outside the protocol.

Results of release 3.1:

- E1, E2: on release 3.0's RTL the resets run's lane write sweep loses the write at 18 of 181 points
  in the base and 15 in the 4K, and the SRAM models flag 5,292 pin moves between edges in that run;
  on release 3.1's RTL no write is lost and no pin moves, in both products, and both bench cases are
  refused (run 038).
- E3, E4, E6, E10, E11: the sweeps execute each write before the reset or after it, never twice and
  never in a word that no access named, with one acknowledge for each transfer (base: 147 and 34 lane
  writes, 148 and 33 row writes; 4K: 133 and 48, 132 and 49).
- E5: flat timing's reset lines pass in func and mbist at both corners in both products (base: setup
  to the SRAM enables +2.607 ns, hold through the clears +2.230 ns at slow and +0.817 ns at fast; 4K:
  +3.561, +1.678 and +0.635 ns), and fail on the layouts without the gates.
- E8: the MBIST run cut by ``rst_n`` is followed by a full run on every macro in the mbist run.
- E12, E13, E14, E15: the integration notes, the test description and the specification say so.
- A calibration update cut by ``rst_n`` at each cycle from its tone beat to past its write (31 points)
  leaves the A and B words both old (21) or both new (10), never mixed, in both products.

