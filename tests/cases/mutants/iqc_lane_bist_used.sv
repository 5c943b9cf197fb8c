// The A table's MBIST controller, with its address shown only where the macro takes it
module iqc_lane_bist_used (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  output logic        done,
  output logic        fail,

  input  logic [63:0] capture,

  output logic        bist_en,
  output logic [1:0]  bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr_used,
  output logic [31:0] bist_din
);

  logic [8:0] bist_addr;

  iqc_lane_bist #(.MACROS(1)) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .done     (done),
    .fail     (fail),
    .capture  (capture),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // The macro reads BIST_ADDR only on an edge with BIST_EN and that port's BIST_MEN high.
  assign bist_addr_used = bist_en && bist_men != 2'b00 ? bist_addr : 9'd0;

endmodule
