Integration notes
=================

Maribo-IQC is one block for the analyzer's chip: the top level ``maribo_iqc`` with its four hardened
lanes placed inside it. The chip sees only the top's ports, listed with their edges in *Maribo-IQC
interface*. This note covers what the chip team needs beyond the ports.

Clocks
------

``clk`` (115.2 MHz) and ``reg_clk`` (50 MHz) are asynchronous to each other; the block has its own
synchronizers for every crossing between them, so the chip needs no timing relation between the two.
In scan shift both clocks run at 25 MHz and are timed as one clock each. ``clk`` enters at the middle of
the south edge and the block builds its own balanced trunk from there to the four lanes and the band.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside the block. Hold each
low for at least 2 cycles of its clock with the clock running. Either may be asserted alone: the effect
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
set against the same reference. ``test_mode`` and ``scan_en`` are static in each mode.

Lane budgets
------------

The lanes are hardened once and placed four times in the same orientation, so their pins meet the band
at the same offsets. Every lane port but ``clk``, ``rst_n`` and scan is registered next to its pin on
both sides of the boundary, and the lane's constraints give about half the period to each side of the
pin, one set for all four positions. ``rst_n`` comes from the top's lane reset register beside the pin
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
corners the MBIST run finishes clean in 10,298 to 10,300 cycles and shows the fail bit of each of the
15 tables when that table holds a stuck cell, and capture loads no unknown. The timing checks that fire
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
one hard macro of 3,140.16 by 2,041.2 um, with its supply pins on TopMetal2.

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
     - ``maribo_iqc.sdc`` and ``iqc_lane.sdc``, every mode
   * - test
     - the chain lengths and scan order of each level, which *Maribo-IQC test description* gives as
       one flat order

The top's timing views leave out the block's own exceptions between ``clk`` and ``reg_clk``. Every
register port input is first registered in the ``reg_clk`` domain, so these exceptions bind only paths
inside the block, and leaving them out can only make a view tighter.
