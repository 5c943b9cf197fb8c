Run 039: register port latency by kind, and the 4K lane's power with routed delays
==================================================================================

Release 3.1's design and layouts, unchanged (the layouts of run 038). This run records two things: the
register port's latency by kind of access, which the interface description now gives, counted in the
RTL bench, and ``make PRODUCT=4k lane-power-delays``, which run 038 left running. Each ran in the main
work folder at d0fd781, with 4 threads for the flow's tools and 2 for each simulation.

Register port latency by kind
-----------------------------

The interface description (Register port protocol) gives each kind of access its own figure, counted in
the core from the start of an access to its completion. The base product's bench counted them with a
monitor added to a scratch copy of the bench, outside the repository, for the ``table_port`` and
``workload`` tests. The monitor, placed before the bench's ``endmodule``:

.. code-block:: systemverilog

   int lat_count; bit lat_busy; int lat_hist[string][int];
   always @(posedge dut.u_registers.clk) begin
     if (dut.u_registers.start) begin lat_busy = 1; lat_count = 0; end
     else if (lat_busy) begin
       lat_count++;
       if (dut.u_registers.complete) begin
         automatic string k;
         if (!dut.u_registers.table_data || dut.u_registers.none_selected) k = "register";
         else if (dut.u_registers.wide_selected)
           k = $sformatf("wide %s %s", dut.u_registers.command_write ? "write" : "read",
                         dut.u_registers.high_half ? "high" : "low");
         else k = $sformatf("lane %s", dut.u_registers.command_write ? "write" : "read");
         lat_hist[k][lat_count]++;
         lat_busy = 0;
       end
     end
   end
   final foreach (lat_hist[k]) foreach (lat_hist[k][n])
     $display("LAT %s: %0d cycles x %0d", k, n, lat_hist[k][n]);

.. list-table::
   :header-rows: 1

   * - access
     - ``clk`` cycles (accesses), both tests together
   * - register
     - 1 (1,045)
   * - lane-table write
     - 2 (384), 3 (24)
   * - lane-table read
     - 8 (568), 9 (24)
   * - 64x64 low-half write, high-half write
     - 1 (33), 2 (33)
   * - 64x64 read
     - 4 (235), 5 (5)

The accesses one cycle longer waited for another user of their macro's port. The ``register_load`` test
of the same scratch bench stopped on its vector files, which the scratch folder lacked, and counted
nothing. Not run: the wait of an access to index 0 while every beat is a frame start, which the
documents now state as the exception to the 8-cycle bound.

The 4K lane's power with routed delays
--------------------------------------

``make PRODUCT=4k lane-power-delays``: **failed**, on one item. Both workload runs pass the bench, the
run with delays in 789 s with 5 timing check violations, all accepted (the synchronizers' first
stages), and the run without in 12 s. Both carry the same 8,192 beats and 64 tone updates, and the
activity covers every net of the lane. The runs' spans differ by more than the check allows:

.. code-block:: none

   FAIL  delays and no-delays: runs of 95692.660 and 95588.500 ns, 104.160 ns apart, at most 0.1%

The bench counted 11,024 cycles with delays and 11,012 without (release 3.0, run 036: 11,017 and
11,012). The power run reports the lane's power at typical before it judges, and its reports give 32.742
mW with delays against 26.462 mW without (+6.279 mW; release 3.0: 32.71 against 26.43 mW). Combinational
cells account for 4.670 mW of the difference and flops for 1.623 mW; the clock tree and the macros draw
the same in both runs (within 0.013 mW). Since ``lane_power.txt`` is removed on a failure,
``lane-power-delays-case`` and ``lane-power-delays-span-case`` could not run and are not run here;
``lane-power-delays-sdf-case``, which needs only the SDF, refused the SDF without delays, as it should.
Excerpt: ``runs/excerpts/run-039-4k-lane-power.txt``.

Cause, traced with a second scratch monitor on the bench's ``reg_req`` and ``reg_ack`` (each
transfer's request and acknowledge times) in both runs: the workload makes 117 register transfers, and
each one's length is a whole number of ``reg_clk`` periods (90 to 170 ns) set by where ``clk`` edges fall
against ``reg_clk`` edges. The routed delays move the acknowledge by about 0.8 ns and the core's edges
against ``reg_clk``, so from transfer 15 on, transfers take one period (20 ns) more or less than
without delays, in both directions. The steps add up: the last transfer starts 100 ns later with delays,
and the run ends 104.160 ns later. The check's tolerance of 0.1% (95.6 ns here) assumed a crossing
or two; with 117 transfers, each of which can move by a period, the two spans can differ by several
periods, as here. The beats and updates, and so the work that the power compares, are the same. The
check stays as it is and fails; the item is listed in ``signoff/pending`` as
``lane-power-4k:span``. The base's run in run 038 happened to end with equal spans.

CI
--

``.ci/run`` from a clean clone with an empty home folder at d0fd781, beside the 4K lane power run:
5 steps passed, 0 failed (bench of both products 360 s, the products' lanes through placement 32 s
and 33 s). At d2a898a, which adds this record, alone on the machine: 5 of 5 passed again (352 s, 39 s
and 36 s).
