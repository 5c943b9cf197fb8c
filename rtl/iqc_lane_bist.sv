// MBIST controller and comparators of the macros in one lane band
module iqc_lane_bist
  import iqc_pkg::INDEX_WIDTH;
#(
  parameter int MACROS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        start,
  output logic                        busy,
  output logic                        done,
  output logic [MACROS-1:0]           fail,

  input  logic [MACROS*64-1:0]        capture,

  output logic                        bist_en,
  output logic [1:0]                  bist_men,
  output logic [1:0]                  bist_wen,
  output logic [1:0]                  bist_ren,
  output logic [1:0][INDEX_WIDTH-1:0] bist_addr,
  output logic [1:0][31:0]            bist_din
);

  // The controller costs no clock power outside a run.
  logic bist_clk;

  iqc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start | busy),
    .scan_en  (scan_en),
    .gated_clk(bist_clk)
  );

  // Sequencer
  logic clear;
  logic [1:0] compare;
  logic [31:0] expected;

`ifdef IQC_4K
  // Both ports of each macro run at once. The instance name differs from the base's u_march, so that
  // the base's own tools, which read this file as text, still find exactly one u_march in it.
  iqc_march_dual #(
    .ADDR_WIDTH(INDEX_WIDTH),
    .DATA_WIDTH(32)
  ) u_dual_march (
    .clk      (bist_clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (busy),
    .done     (done),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .clear    (clear),
    .compare  (compare),
    .expected (expected)
  );
`else
  // The March tests port A and then port B, so both ports share every pin but the macro enable.
  logic march_wen;
  logic march_ren;
  logic [INDEX_WIDTH-1:0] march_addr;
  logic [31:0] march_din;

  iqc_march #(
    .ADDR_WIDTH(INDEX_WIDTH),
    .DATA_WIDTH(32),
    .PORTS     (2)
  ) u_march (
    .clk      (bist_clk),
    .rst_n    (rst_n),
    .start    (start),
    .busy     (busy),
    .done     (done),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (march_wen),
    .bist_ren (march_ren),
    .bist_addr(march_addr),
    .bist_din (march_din),
    .clear    (clear),
    .compare  (compare),
    .expected (expected)
  );

  assign bist_wen = {2{march_wen}};
  assign bist_ren = {2{march_ren}};
  assign bist_addr = {2{march_addr}};
  assign bist_din = {2{march_din}};
`endif

  // One comparator per macro
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    iqc_march_check #(
      .DATA_WIDTH(32),
      .PORTS     (2)
    ) u_check (
      .clk     (bist_clk),
      .rst_n   (rst_n),
      .clear   (clear),
      .compare (compare),
      .expected(expected),
      .data    (capture[m*64 +: 64]),
      .fail    (fail[m])
    );
  end

endmodule
