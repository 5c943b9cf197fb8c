// Full MBIST run through the register port, on the RTL or a flat netlist
`timescale 1ns / 1ps
`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

module mbist_tb;
  import iqc_pkg::*;

  localparam int CYCLE_LIMIT = 12000;

  // Clocks
  // The core clock runs at the period given by +period_ns. The register clock runs at 20 ns and
  // starts 3.3 ns late, so that its edges drift across the core clock's.
  real period;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      $error("MBIST FAIL: no core clock period, give +period_ns=NS");
      $finish;
    end
    $display("clock period %0g ns, register clock 20 ns", period);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_frame_start = 1'b0;
  logic [127:0] in_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic out_valid;
  logic out_frame_start;
  logic [127:0] out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  `IQC_TOP dut (.*);

  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Four-phase transfer, fields driven at falling reg_clk edges
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of %s %h", write ? "write to" : "read of", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after the request fell");
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    transfer(1'b0, address, '0, data);
  endtask

  // The macro behind each fail bit
  function automatic string table_path(input int id);
    string lane_tables [3] = '{"u_table_a", "u_north.u_table_b", "u_north.u_table_spur"};
    string top_tables [3] = '{"u_reference", "u_capture0", "u_capture1"};
    if (id < 12)
      return $sformatf("dut.u_lane%0d.%s.u_macro", id / 3, lane_tables[id % 3]);
    return $sformatf("dut.u_wide_tables.%s.u_macro", top_tables[id - 12]);
  endfunction

  // Lane controllers' done, seen at the lanes' pins
  longint lane_done_cycle = -1;
  longint start_cycle;

  always @(posedge clk) begin
    if (lane_done_cycle < 0 && dut.u_lane0.bist_done === 1'b1 && dut.u_lane1.bist_done === 1'b1 &&
        dut.u_lane2.bist_done === 1'b1 && dut.u_lane3.bist_done === 1'b1)
      lane_done_cycle = cycle;
  end

  initial begin
    int stuck;
    int stuck_address;
    int stuck_bit;
    int stuck_value;
    logic [14:0] expected;
    logic [31:0] status;
    longint cycles;

    $timeformat(-9, 1, " ns", 12);

    // With +stuck=ID a cell of table ID is stuck, and that table's fail bit alone must be set. The
    // cell moves with the table unless it is given, over the whole depth of a lane table.
    stuck = -1;
    void'($value$plusargs("stuck=%d", stuck));
    stuck_address = stuck < 12 ? (17 + 37 * stuck * (BEATS / 512)) % BEATS : (17 + 37 * stuck) % 64;
    stuck_bit = (5 + 11 * stuck) % (stuck < 12 ? 32 : 64);
    stuck_value = stuck % 2;
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    expected = stuck < 0 ? '0 : 15'(1 << stuck);

    // With +stuck_last_read the cell reads wrong at its word's last read alone. March C- reads a word
    // five times a port: ten times in a lane table, over both ports or both passes, and five in a
    // 64x64 table.
    if (stuck >= 0 && $test$plusargs("stuck_last_read"))
      netlist_macro_pkg::stuck_from_read = stuck < 12 ? 10 : 5;
    void'($value$plusargs("stuck_from_read=%d", netlist_macro_pkg::stuck_from_read));

    // With +port_fault=KIND the lane table ID holds a fault of one port in place of its stuck cell
    // (netlist_macro_pkg::port_fault), and that table's fail bit alone must be set.
    void'($value$plusargs("port_fault=%d", netlist_macro_pkg::port_fault));
    if (netlist_macro_pkg::port_fault != 0 && (stuck < 0 || stuck >= 12 || BEATS != 1024))
      fail("a port fault is planted in a 4K lane table, given by +stuck");

    // Resets, the core reset held for four core cycles
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Stuck cell
    if (stuck >= 0) begin
      int found;
      netlist_macro_pkg::stuck_path = table_path(stuck);
      netlist_macro_pkg::stuck_address = stuck_address;
      netlist_macro_pkg::stuck_bit = stuck_bit;
      netlist_macro_pkg::stuck_value = 1'(stuck_value);
      found = 0;
      foreach (netlist_macro_pkg::instances[i])
        found += netlist_macro_pkg::is_target(netlist_macro_pkg::instances[i]);
      if (found != 1)
        fail($sformatf("%0d SRAM models at %s", found, netlist_macro_pkg::stuck_path));
      if (netlist_macro_pkg::port_fault != 0)
        $display("port fault %0d (%s) at word %0d bit %0d value %0d of table %0d (%s)",
                 netlist_macro_pkg::port_fault,
                 netlist_macro_pkg::port_fault == 1 ? "port A read bit stuck" :
                 netlist_macro_pkg::port_fault == 2 ? "port B read bit stuck" :
                 netlist_macro_pkg::port_fault == 3 ? "port A address bit stuck" :
                 netlist_macro_pkg::port_fault == 4 ? "port B address bit stuck" :
                 netlist_macro_pkg::port_fault == 5 ? "port A write couples the next word" :
                 "port B write couples the next word",
                 stuck_address, stuck_bit, stuck_value, stuck, netlist_macro_pkg::stuck_path);
      else
      $display("stuck-at-%0d at word %0d bit %0d of table %0d (%s)%s", stuck_value, stuck_address,
               stuck_bit, stuck, netlist_macro_pkg::stuck_path,
               netlist_macro_pkg::stuck_from_read > 0
                   ? $sformatf(", from read %0d of the word", netlist_macro_pkg::stuck_from_read) : "");
    end
    if (netlist_macro_pkg::instances.size() != 15)
      fail($sformatf("%0d SRAM models, expected 15", netlist_macro_pkg::instances.size()));

    // Run, counted from the start request to the acknowledge of the read that shows done
    @(negedge reg_clk);
    start_cycle = cycle;
    write_reg(ADDR_MBIST_CTRL, 32'd1);
    do begin
      read_reg(ADDR_MBIST_STATUS, status);
      if (status[16] !== 1'b1 && (status[17] !== 1'b1 || status[14:0] !== '0))
        fail($sformatf("MBIST_STATUS %h during the run", status));
    end while (status[16] !== 1'b1 && errors < 10 && cycle - start_cycle < 2 * CYCLE_LIMIT);
    cycles = cycle - start_cycle;

    $display("MBIST_STATUS %h", status);
    $display("lanes done %0d cycles after the start request", lane_done_cycle - start_cycle);
    $display("MBIST cycles %0d (start request to done read back), limit %0d", cycles, CYCLE_LIMIT);
    if (status[16] !== 1'b1)
      fail("no done");
    if (status !== {15'd0, 1'b1, 1'b0, expected})
      fail($sformatf("MBIST_STATUS %h, expected done with fail bits %h", status, expected));
    if (cycles > CYCLE_LIMIT)
      fail($sformatf("the run took %0d cycles", cycles));
    if (netlist_macro_pkg::stuck_from_read > 0) begin
      $display("stuck word read %0d times", netlist_macro_pkg::stuck_reads);
      if (netlist_macro_pkg::stuck_reads != netlist_macro_pkg::stuck_from_read)
        fail($sformatf("the stuck word was read %0d times, so its fault was not on the last read alone",
                       netlist_macro_pkg::stuck_reads));
    end

    if (errors == 0)
      $display("MBIST PASS: fail bits %h", status[14:0]);
    else
      $error("MBIST FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle == 3 * CYCLE_LIMIT);
    $error("MBIST FAIL: watchdog");
    $finish;
  end

endmodule
