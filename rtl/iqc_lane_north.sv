// North band of a lane: the B and spur tables with their capture flops, read-back and MBIST.
// Port A of both tables reads the beat's index and port B serves the table port, both driven from the
// lane's pin registers. Only the captured words, the read-back word and the MBIST result go south.
module iqc_lane_north
  import iqc_pkg::IMAGE_COEF_WIDTH;
  import iqc_pkg::INDEX_WIDTH;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,

  input  logic                          beat_read,
  input  logic [INDEX_WIDTH-1:0]        beat_index,

  input  logic                          b_enable,
  input  logic                          spur_enable,
  input  logic                          table_write,
  input  logic [INDEX_WIDTH-1:0]        table_index,
  input  logic [31:0]                   table_wdata,

  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [1:0]                    bist_fail,

  output logic [2*IMAGE_COEF_WIDTH-1:0] b_coefficients,
  output logic [29:0]                   spur_vector,
  output logic                          spur_blank,
  output logic [31:0]                   readback
);

  localparam int W = IMAGE_COEF_WIDTH;

  // BIST pins, shared by both tables
  logic bist_en;
  logic [1:0] bist_men;
  logic [1:0] bist_wen;
  logic [1:0] bist_ren;
  logic [1:0][INDEX_WIDTH-1:0] bist_addr;
  logic [1:0][31:0] bist_din;

  // B table
  logic [31:0] b_beat_dout;
  logic [31:0] b_table_dout;

  iqc_sram_2p u_table_b (
    .clk        (clk),
    .a_men      (beat_read),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (beat_index),
    .a_din      ('0),
    .a_dout     (b_beat_dout),
    .b_men      (b_enable),
    .b_wen      (table_write),
    .b_ren      (!table_write),
    .b_addr     (table_index),
    .b_din      (table_wdata),
    .b_dout     (b_table_dout),
    .bist_en    (bist_en),
    .a_bist_men (bist_men[0]),
    .a_bist_wen (bist_wen[0]),
    .a_bist_ren (bist_ren[0]),
    .a_bist_addr(bist_addr[0]),
    .a_bist_din (bist_din[0]),
    .b_bist_men (bist_men[1]),
    .b_bist_wen (bist_wen[1]),
    .b_bist_ren (bist_ren[1]),
    .b_bist_addr(bist_addr[1]),
    .b_bist_din (bist_din[1])
  );

  // Spur table
  logic [31:0] spur_beat_dout;
  logic [31:0] spur_table_dout;

  iqc_sram_2p u_table_spur (
    .clk        (clk),
    .a_men      (beat_read),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (beat_index),
    .a_din      ('0),
    .a_dout     (spur_beat_dout),
    .b_men      (spur_enable),
    .b_wen      (table_write),
    .b_ren      (!table_write),
    .b_addr     (table_index),
    .b_din      (table_wdata),
    .b_dout     (spur_table_dout),
    .bist_en    (bist_en),
    .a_bist_men (bist_men[0]),
    .a_bist_wen (bist_wen[0]),
    .a_bist_ren (bist_ren[0]),
    .a_bist_addr(bist_addr[0]),
    .a_bist_din (bist_din[0]),
    .b_bist_men (bist_men[1]),
    .b_bist_wen (bist_wen[1]),
    .b_bist_ren (bist_ren[1]),
    .b_bist_addr(bist_addr[1]),
    .b_bist_din (bist_din[1])
  );

  // Capture flops at the macro pins
  // The table words' gate opens on a read of either table, and also for a
  // whole MBIST run and in test_mode, because the comparators read these
  // flops and scan capture must load them with 0.
  logic [31:0] b_beat_word;
  logic [31:0] b_table_word;
  logic [31:0] spur_beat_word;
  logic [31:0] spur_table_word;
  logic b_read_sampled;
  logic spur_read_sampled;
  logic bist_busy;
  logic table_clk;

  iqc_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (b_read_sampled | spur_read_sampled | bist_busy | test_mode),
    .scan_en  (scan_en),
    .gated_clk(table_clk)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_b_beat (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(b_beat_dout),
    .data     (b_beat_word)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_b_table (
    .clk      (table_clk),
    .test_mode(test_mode),
    .sram_data(b_table_dout),
    .data     (b_table_word)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_spur_beat (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(spur_beat_dout),
    .data     (spur_beat_word)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_spur_table (
    .clk      (table_clk),
    .test_mode(test_mode),
    .sram_data(spur_table_dout),
    .data     (spur_table_word)
  );

  // Words for the datapath
  assign b_coefficients = {b_beat_word[16 +: W], b_beat_word[0 +: W]};
  assign spur_vector = spur_beat_word[29:0];
  assign spur_blank = spur_beat_word[31];

  // Read-back select, aligned with the capture flops
  logic b_read_captured;
  logic spur_read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_sampled <= 1'b0;
      b_read_captured <= 1'b0;
      spur_read_sampled <= 1'b0;
      spur_read_captured <= 1'b0;
    end else begin
      b_read_sampled <= b_enable && !table_write;
      b_read_captured <= b_read_sampled;
      spur_read_sampled <= spur_enable && !table_write;
      spur_read_captured <= spur_read_sampled;
    end
  end

  assign readback = ({32{b_read_captured}} & b_table_word) | ({32{spur_read_captured}} & spur_table_word);

  // MBIST of both tables
  iqc_lane_bist #(.MACROS(2)) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .capture  ({spur_table_word, spur_beat_word, b_table_word, b_beat_word}),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

endmodule
