// Capture of the tone taps into the circular capture buffer. The matcher's tone beat, lane and entry
// travel along a delay line that meets the lanes' taps eight cycles later, when the tone lane's bin and
// result and the image lane's result are taken into a register and written the next cycle as one record
// of two rows. Captures go first on the capture macros, and a record that finds 64 waiting is dropped.
module iqc_capture
  import iqc_pkg::LANES;
  import iqc_pkg::TONES;
  import iqc_pkg::INDEX_WIDTH;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stop,
  input  logic                   empty,

  input  logic                   tone,
  input  logic [INDEX_WIDTH-1:0] tone_index,
  input  logic [1:0]             tone_lane,
  input  logic [5:0]             tone_entry,

  input  logic [LANES-1:0][31:0] tap_bin,
  input  logic [LANES-1:0][31:0] tap_result,

  output logic                   capture_write,
  output logic [5:0]             capture_row,
  output logic [63:0]            capture_word0,
  output logic [63:0]            capture_word1,
  output logic                   overflow,

  output logic                   record_waiting,
  output logic [5:0]             record_row,
  input  logic                   record_read
);

  // Tone delay line, aligned with the taps at the lane pins
  localparam int DELAY = 8;
  localparam int INFO_WIDTH = INDEX_WIDTH + 2 + 6;

  logic [DELAY-1:0] line_valid;
  logic [INFO_WIDTH-1:0] line_info [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-2:0], tone};
    end
  end

  // Line info, gated stage by stage
  logic [DELAY-1:0] line_load;
  logic [DELAY-1:0] line_clk;
  logic [INFO_WIDTH-1:0] line_in [DELAY];

  assign line_load = {line_valid[DELAY-2:0], tone};
  assign line_in[0] = {tone_entry, tone_lane, tone_index};

  for (genvar i = 1; i < DELAY; i++) begin : g_link
    assign line_in[i] = line_info[i-1];
  end

  for (genvar i = 0; i < DELAY; i++) begin : g_line
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (line_load[i]),
      .scan_en  (scan_en),
      .gated_clk(line_clk[i])
    );

    logic [INFO_WIDTH-1:0] stage;

    always_ff @(posedge line_clk[i]) begin
      stage <= line_in[i];
    end

    assign line_info[i] = stage;
  end

  // Tap register
  logic [INFO_WIDTH-1:0] info;
  logic [1:0] lane;
  logic tap_valid;
  logic [31:0] tone_bin;
  logic [31:0] tone_result;
  logic [31:0] image_result;

  assign info = line_info[DELAY-1];
  assign lane = info[INDEX_WIDTH +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= line_valid[DELAY-1] && !stop;
    end
  end

  logic [INFO_WIDTH-1:0] record_info;
  logic tap_clk;

  iqc_clock_gate u_tap_gate (
    .clk      (clk),
    .enable   (line_valid[DELAY-1]),
    .scan_en  (scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tone_bin <= tap_bin[lane];
    tone_result <= tap_result[lane];
    image_result <= tap_result[lane ^ 2'd1];
    record_info <= info;
  end

  // Buffer pointers
  logic [5:0] write_row;
  logic [6:0] waiting;

  assign capture_write = tap_valid && !stop && waiting != 7'(TONES);
  assign overflow = tap_valid && !stop && waiting == 7'(TONES);
  assign capture_row = write_row;
  assign capture_word0 = {tone_result, tone_bin};
  assign capture_word1 = {(32 - INFO_WIDTH)'(0), record_info, image_result};
  assign record_waiting = waiting != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      record_row <= '0;
      waiting <= '0;
    end else if (empty) begin
      write_row <= '0;
      record_row <= '0;
      waiting <= '0;
    end else begin
      if (capture_write) begin
        write_row <= write_row + 6'd1;
      end
      if (record_read) begin
        record_row <= record_row + 6'd1;
      end
      waiting <= waiting + {6'd0, capture_write} - {6'd0, record_read};
    end
  end

endmodule
