// Tone matcher alone: early entries rewritten before a calibration frame
`timescale 1ns / 1ps

module matcher_rewrite_tb;
  import iqc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_zero = 1'b0;
  logic [INDEX_WIDTH-1:0] beat_index = '0;
  logic cal_enable = 1'b0;
  logic [6:0] tone_count = '0;
  logic snoop_write = 1'b0;
  logic [1:0] snoop_row = '0;
  logic [10:0] snoop_bin = '0;
  logic prefetch_read;
  logic [5:0] prefetch_row;
  logic [LANES-1:0] mark;
  logic tone;
  logic [1:0] tone_lane;
  logic [5:0] tone_entry;
  logic cal_active;

  iqc_matcher u_matcher (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stop         (1'b0),
    .beat_valid   (beat_valid),
    .beat_zero    (beat_zero),
    .beat_index   (beat_index),
    .cal_enable   (cal_enable),
    .tone_count   (tone_count),
    .snoop_write  (snoop_write),
    .snoop_row    (snoop_row),
    .snoop_bin    (snoop_bin),
    .prefetch_read(prefetch_read),
    .prefetch_row (prefetch_row),
    .reference_bin(11'd0),
    .mark         (mark),
    .tone         (tone),
    .tone_lane    (tone_lane),
    .tone_entry   (tone_entry),
    .cal_active   (cal_active)
  );

  always #5.0 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Register write of one reference row, as the register block snoops it
  task automatic write_row(input logic [1:0] row, input logic [10:0] bin);
    @(negedge clk);
    snoop_write = 1'b1;
    snoop_row = row;
    snoop_bin = bin;
    @(negedge clk);
    snoop_write = 1'b0;
    snoop_row = '0;
    snoop_bin = '0;
  endtask

  // Expected tones of the frame, by entry: beat and tone lane. The bins
  // cover both halves of the spectrum: bin 7 is beat 3 on lane 2, bin 24
  // beat 12 on lane 0, and bin 2007 (upper half, odd) beat 20 on lane 3.
  localparam int ENTRIES = 3;
  localparam int EXPECTED_BEAT [ENTRIES] = '{3, 12, 20};
  localparam int EXPECTED_LANE [ENTRIES] = '{2, 0, 3};

  int tones_seen = 0;

  always @(posedge clk) begin
    if (rst_n && prefetch_read)
      fail($sformatf("prefetch read of row %0d with only early entries", prefetch_row));
    if (rst_n && tone) begin
      if (tones_seen >= ENTRIES) begin
        fail($sformatf("tone %0d at beat %0d, lane %0d, beyond the %0d entries", tone_entry, beat_index,
                       tone_lane, ENTRIES));
      end else if (tone_entry != 6'(tones_seen) || beat_index != INDEX_WIDTH'(EXPECTED_BEAT[tones_seen])
                   || tone_lane != 2'(EXPECTED_LANE[tones_seen])) begin
        fail($sformatf("tone of entry %0d at beat %0d, lane %0d, expected entry %0d at beat %0d, lane %0d",
                       tone_entry, beat_index, tone_lane, tones_seen, EXPECTED_BEAT[tones_seen],
                       EXPECTED_LANE[tones_seen]));
      end
      if (mark != (LANES'(1) << tone_lane | LANES'(1) << (tone_lane ^ 2'd1)))
        fail($sformatf("marks %b for a tone on lane %0d", mark, tone_lane));
      tones_seen++;
    end
    if (rst_n && !tone && mark != '0)
      fail($sformatf("marks %b without a tone", mark));
  end

  // One frame of beats, one a cycle
  task automatic run_frame();
    for (int index = 0; index < BEATS; index++) begin
      @(negedge clk);
      beat_valid = 1'b1;
      beat_zero = index == 0;
      beat_index = INDEX_WIDTH'(index);
    end
    @(negedge clk);
    beat_valid = 1'b0;
    beat_zero = 1'b0;
    beat_index = '0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Rows in order, then rows 0 and 1 again with new bins. Entry 2 must
    // keep bin 2007.
    write_row(2'd0, 11'd10);
    write_row(2'd1, 11'd19);
    write_row(2'd2, 11'd2007);
    write_row(2'd0, 11'd7);
    write_row(2'd1, 11'd24);

    cal_enable = 1'b1;
    tone_count = 7'(ENTRIES);
    run_frame();
    if (!cal_active)
      fail("calibration not active after the frame");

    repeat (2) @(negedge clk);

    if (tones_seen != ENTRIES)
      fail($sformatf("%0d tones in the frame, expected %0d", tones_seen, ENTRIES));
    if (errors == 0)
      $display("MATCHER PASS: %0d tones at their beats and lanes", tones_seen);
    else
      $error("MATCHER FAIL: %0d errors", errors);
    $finish;
  end

endmodule
