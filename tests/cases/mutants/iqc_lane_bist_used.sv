// The A table's MBIST controller, with each port's address shown only where the macro takes it
module iqc_lane_bist_used
  import iqc_pkg::INDEX_WIDTH;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  output logic                   done,
  output logic                   fail,

  input  logic [63:0]            capture,

  output logic                   bist_en,
  output logic                   a_bist_men,
  output logic                   a_bist_wen,
  output logic                   a_bist_ren,
  output logic [INDEX_WIDTH-1:0] a_bist_addr_used,
  output logic [31:0]            a_bist_din,
  output logic                   b_bist_men,
  output logic                   b_bist_wen,
  output logic                   b_bist_ren,
  output logic [INDEX_WIDTH-1:0] b_bist_addr_used,
  output logic [31:0]            b_bist_din
);

  // Port A is index 0 and port B index 1, as the lane wires them to the macro.
  logic [1:0] bist_men;
  logic [1:0] bist_wen;
  logic [1:0] bist_ren;
  logic [1:0][INDEX_WIDTH-1:0] bist_addr;
  logic [1:0][31:0] bist_din;

  iqc_lane_bist #(.MACROS(1)) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (start),
    .busy     (),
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

  assign a_bist_men = bist_men[0];
  assign a_bist_wen = bist_wen[0];
  assign a_bist_ren = bist_ren[0];
  assign a_bist_din = bist_din[0];
  assign b_bist_men = bist_men[1];
  assign b_bist_wen = bist_wen[1];
  assign b_bist_ren = bist_ren[1];
  assign b_bist_din = bist_din[1];

  // The macro reads a port's BIST_ADDR only on an edge with BIST_EN and that port's BIST_MEN high.
  assign a_bist_addr_used = bist_en && bist_men[0] ? bist_addr[0] : '0;
  assign b_bist_addr_used = bist_en && bist_men[1] ? bist_addr[1] : '0;

endmodule
