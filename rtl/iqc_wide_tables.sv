// The three 64x64 macros at the top (reference list, capture words 0 and 1) with their capture flops,
// port sharing and MBIST controller. The reference list serves the matcher's prefetch first, then the
// engine's tone read, then the register port, and the capture macros, always used as a pair, serve the
// capture write, then the engine's record read, then the register port. Requesters take their read data
// from the capture flops two cycles after the access.
module iqc_wide_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        prefetch_read,
  input  logic [5:0]  prefetch_row,
  input  logic        tone_read,
  input  logic [5:0]  tone_row,

  input  logic        capture_write,
  input  logic [5:0]  capture_row,
  input  logic [63:0] capture_word0,
  input  logic [63:0] capture_word1,
  input  logic        record_read,
  input  logic [5:0]  record_row,

  input  logic        register_request,
  input  logic        register_write,
  input  logic [1:0]  register_table,
  input  logic [5:0]  register_row,
  input  logic [63:0] register_data,
  output logic        register_grant,

  output logic [63:0] reference_data,
  output logic [63:0] capture_data0,
  output logic [63:0] capture_data1,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [2:0]  bist_fail
);

  // Reference list port
  logic register_reference;
  logic reference_enable;
  logic reference_write;
  logic [5:0] reference_row;

  // In reset each macro's enable is held low by rst_n itself, which leaves its register on a clock
  // edge and is timed to the pins. The state behind the other pins is cleared after the reset tree,
  // so those pins may still move in the first cycle of reset, with no access under way.
  assign register_reference = register_request && register_table == 2'd0 && !prefetch_read && !tone_read;
  assign reference_enable = (prefetch_read || tone_read || register_reference) && rst_n;
  assign reference_write = register_reference && register_write;
  assign reference_row = prefetch_read ? prefetch_row : tone_read ? tone_row : register_row;

  // Capture macros port
  logic register_capture;
  logic [1:0] capture_enable;
  logic [1:0] capture_macro_write;
  logic [5:0] capture_macro_row;
  logic [63:0] capture_din0;
  logic [63:0] capture_din1;

  assign register_capture = register_request && register_table != 2'd0 && !capture_write && !record_read;
  assign capture_enable[0] = (capture_write || record_read || (register_capture && register_table == 2'd1)) && rst_n;
  assign capture_enable[1] = (capture_write || record_read || (register_capture && register_table == 2'd2)) && rst_n;
  assign capture_macro_write[0] = capture_write || (register_capture && register_write);
  assign capture_macro_write[1] = capture_write || (register_capture && register_write);
  assign capture_macro_row = capture_write ? capture_row : record_read ? record_row : register_row;
  assign capture_din0 = capture_write ? capture_word0 : register_data;
  assign capture_din1 = capture_write ? capture_word1 : register_data;

  assign register_grant = register_reference || register_capture;

  // BIST controller, clock gated outside a run
  logic bist_busy;
  logic bist_clk;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [5:0] bist_addr;
  logic [2:0][63:0] bist_din;
  logic bist_clear;
  logic bist_compare;
  logic [63:0] bist_expected;

  iqc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (bist_start | bist_busy),
    .scan_en  (scan_en),
    .gated_clk(bist_clk)
  );

  iqc_march #(
    .ADDR_WIDTH(6),
    .DATA_WIDTH (64),
    .PORTS      (1),
    .DATA_COPIES(3)
  ) u_march (
    .clk      (bist_clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .clear    (bist_clear),
    .compare  (bist_compare),
    .expected (bist_expected)
  );

  // Macros and their capture flops
  logic [63:0] reference_dout;
  logic [63:0] capture_dout0;
  logic [63:0] capture_dout1;

  iqc_sram_1p u_reference (
    .clk      (clk),
    .men      (reference_enable),
    .wen      (reference_write),
    .ren      (!reference_write),
    .addr     (reference_row),
    .din      (register_data),
    .dout     (reference_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din[0])
  );

  iqc_sram_1p u_capture0 (
    .clk      (clk),
    .men      (capture_enable[0]),
    .wen      (capture_macro_write[0]),
    .ren      (!capture_macro_write[0]),
    .addr     (capture_macro_row),
    .din      (capture_din0),
    .dout     (capture_dout0),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din[1])
  );

  iqc_sram_1p u_capture1 (
    .clk      (clk),
    .men      (capture_enable[1]),
    .wen      (capture_macro_write[1]),
    .ren      (!capture_macro_write[1]),
    .addr     (capture_macro_row),
    .din      (capture_din1),
    .dout     (capture_dout1),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din[2])
  );

  iqc_read_capture #(.WIDTH(64)) u_capture_reference (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(reference_dout),
    .data     (reference_data)
  );

  iqc_read_capture #(.WIDTH(64)) u_capture_word0 (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(capture_dout0),
    .data     (capture_data0)
  );

  iqc_read_capture #(.WIDTH(64)) u_capture_word1 (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(capture_dout1),
    .data     (capture_data1)
  );

  // Comparators, one a macro
  iqc_march_check #(
    .DATA_WIDTH(64),
    .PORTS     (1)
  ) u_check_reference (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .clear   (bist_clear),
    .compare (bist_compare),
    .expected(bist_expected),
    .data    (reference_data),
    .fail    (bist_fail[0])
  );

  iqc_march_check #(
    .DATA_WIDTH(64),
    .PORTS     (1)
  ) u_check_capture0 (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .clear   (bist_clear),
    .compare (bist_compare),
    .expected(bist_expected),
    .data    (capture_data0),
    .fail    (bist_fail[1])
  );

  iqc_march_check #(
    .DATA_WIDTH(64),
    .PORTS     (1)
  ) u_check_capture1 (
    .clk     (bist_clk),
    .rst_n   (rst_n),
    .clear   (bist_clear),
    .compare (bist_compare),
    .expected(bist_expected),
    .data    (capture_data1),
    .fail    (bist_fail[2])
  );

endmodule
