// Four-state reset check: no control output is unknown once both resets have acted
`timescale 1ns / 1ps
`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

module reset_x_tb;
  import iqc_pkg::SCAN_CHAINS;
  import iqc_pkg::LANES;

  // Clocks, both running from the start: the core clock at the period given by +period_ns, the
  // register clock at 20 ns
  real period;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      $error("RESET X FAIL: no core clock period, give +period_ns=NS");
      $finish;
    end
    $display("clock period %0g ns, register clock 20 ns", period);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // Every input other than the clocks and resets sits at its idle value.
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

  // Lane outputs at the lanes' pins
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_frame_start;
  logic [LANES-1:0] tap_valid;
  logic [LANES-1:0] tbl_rvalid;
  logic [LANES-1:0] bist_done;
  logic [LANES-1:0][2:0] bist_fail;

  assign res_valid = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};
  assign res_frame_start = {dut.u_lane3.res_frame_start, dut.u_lane2.res_frame_start,
                            dut.u_lane1.res_frame_start, dut.u_lane0.res_frame_start};
  assign tap_valid = {dut.u_lane3.tap_valid, dut.u_lane2.tap_valid, dut.u_lane1.tap_valid, dut.u_lane0.tap_valid};
  assign tbl_rvalid = {dut.u_lane3.tbl_rvalid, dut.u_lane2.tbl_rvalid, dut.u_lane1.tbl_rvalid, dut.u_lane0.tbl_rvalid};
  assign bist_done = {dut.u_lane3.bist_done, dut.u_lane2.bist_done, dut.u_lane1.bist_done, dut.u_lane0.bist_done};
  assign bist_fail = {dut.u_lane3.bist_fail, dut.u_lane2.bist_fail, dut.u_lane1.bist_fail, dut.u_lane0.bist_fail};

  // Checks
  int errors = 0;
  int samples = 0;
  bit checking = 1'b0;

  function automatic string bits(input logic [31:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : value[i] === 1'bz ? "z" : "x"};
    return text;
  endfunction

  // Lane vectors read lane 3 to lane 0 from the left.
  task automatic expect_idle(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (32'd1 << width) - 32'd1;
    if (^(value & mask) === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("ERROR at %t: %s is %s, unknown after reset", $realtime, name, bits(value, width));
    end else if ((value & mask) !== '0) begin
      errors++;
      if (errors <= 20)
        $display("ERROR at %t: %s is %s, not 0 with idle inputs", $realtime, name, bits(value, width));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_idle("out_valid", 32'(out_valid), 1);
      expect_idle("out_frame_start", 32'(out_frame_start), 1);
      expect_idle("lane res_valid", 32'(res_valid), LANES);
      expect_idle("lane res_frame_start", 32'(res_frame_start), LANES);
      expect_idle("lane tap_valid", 32'(tap_valid), LANES);
      expect_idle("lane tbl_rvalid", 32'(tbl_rvalid), LANES);
      expect_idle("lane bist_done", 32'(bist_done), LANES);
      expect_idle("lane bist_fail", 32'(bist_fail), 3 * LANES);
    end
  end

  always @(negedge reg_clk) begin
    if (checking)
      expect_idle("reg_ack", 32'(reg_ack), 1);
  end

  // The chain outputs are no control outputs, but the interface has them low in functional mode, so
  // we report what they show without failing the run.
  bit scan_out_noted = 1'b0;

  always @(negedge clk) begin
    if (checking && !scan_out_noted && scan_out !== '0) begin
      scan_out_noted = 1'b1;
      $display("NOTE at %t: scan_out is %b in functional mode", $realtime, scan_out);
    end
  end

  // Both resets held for a few cycles of their own clock with the clocks running, then released at
  // falling edges, the core reset first. The outputs are checked from the third core cycle of reset,
  // when the assertion has passed the synchronizer and reached every register, to 64 cycles after
  // the release.
  initial begin
    $timeformat(-9, 2, " ns", 1);
    repeat (3) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (64) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;
    if (errors == 0 && samples > 60)
      $display("RESET X PASS: %0d core cycles checked", samples);
    else
      $error("RESET X FAIL: %0d errors in %0d core cycles", errors, samples);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (1000) @(posedge clk);
    $error("RESET X FAIL: watchdog");
    $finish;
  end

endmodule
