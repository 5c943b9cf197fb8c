// The tone matcher compares, at every forwarded beat, the beat index with the beat of reference entry p
// and marks the tone lane and its image lane on a match. Entries can be due in consecutive beats from
// beat 1 on, so entries 0 to 2 are kept decoded in flops that load when software writes their rows, and
// entries 3 and up are prefetched from the list into a four-entry queue from every beat with index 0 on.
// A list read takes three cycles into the queue, so entry e is there by beat e.
module iqc_matcher
  import iqc_pkg::LANES;
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::BIN_WIDTH;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stop,

  input  logic                   beat_valid,
  input  logic                   beat_zero,
  input  logic [INDEX_WIDTH-1:0] beat_index,

  input  logic                   cal_enable,
  input  logic [6:0]             tone_count,

  input  logic                   snoop_write,
  input  logic [1:0]             snoop_row,
  input  logic [BIN_WIDTH-1:0]   snoop_bin,

  output logic                   prefetch_read,
  output logic [5:0]             prefetch_row,
  input  logic [BIN_WIDTH-1:0]   reference_bin,

  output logic [LANES-1:0]       mark,
  output logic                   tone,
  output logic [1:0]             tone_lane,
  output logic [5:0]             tone_entry,
  output logic                   cal_active
);

  // Decoded entry: skip flag, tone lane, beat
  localparam int ENTRY_WIDTH = INDEX_WIDTH + 3;

  function automatic logic [ENTRY_WIDTH-1:0] place(input logic [BIN_WIDTH-1:0] bin);
    logic [INDEX_WIDTH-1:0] half;
    half = bin[INDEX_WIDTH:1];
    if (bin[INDEX_WIDTH:0] == '0) begin
      place = {1'b1, 2'd0, INDEX_WIDTH'(0)};
    end else if (!bin[BIN_WIDTH-1]) begin
      place = {1'b0, bin[0], 1'b0, half};
    end else if (bin[0]) begin
      place = {1'b0, 2'd3, ~half};
    end else begin
      place = {1'b0, 2'd1, ~half + INDEX_WIDTH'(1)};
    end
  endfunction

  // Entries 0 to 2, loaded by register writes of their rows
  logic [ENTRY_WIDTH-1:0] early_entry [3];
  logic [2:0] early_clk;

  for (genvar r = 0; r < 3; r++) begin : g_early
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (snoop_write && snoop_row == 2'(r)),
      .scan_en  (scan_en),
      .gated_clk(early_clk[r])
    );

    logic [ENTRY_WIDTH-1:0] row;

    always_ff @(posedge early_clk[r]) begin
      row <= place(snoop_bin);
    end

    assign early_entry[r] = row;
  end

  // Prefetch queue of entries 3 and up
  logic [ENTRY_WIDTH-1:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  // Frame state, sampled at every beat with index 0
  logic frame_matched;
  logic [6:0] frame_count;
  logic [6:0] pointer;
  logic zero;
  logic matched_now;
  logic [6:0] count_now;
  logic [6:0] pointer_now;

  assign zero = beat_valid && beat_zero;
  assign matched_now = zero ? cal_enable : frame_matched;
  assign count_now = zero ? tone_count : frame_count;
  assign pointer_now = zero ? '0 : pointer;
  assign cal_active = frame_matched;

  // Match of entry p against the beat
  logic early;
  logic [ENTRY_WIDTH-1:0] entry;
  logic entry_ready;
  logic due;
  logic consume;
  logic pop;

  logic [ENTRY_WIDTH-1:0] early_pick;

  always_comb begin
    case (pointer_now[1:0])
      2'd0:    early_pick = early_entry[0];
      2'd1:    early_pick = early_entry[1];
      default: early_pick = early_entry[2];
    endcase
  end

  assign early = pointer_now < 7'd3;
  assign entry = early ? early_pick : queue[queue_head];
  assign entry_ready = early || queue_count != '0;
  assign due = beat_valid && !stop && matched_now && pointer_now < count_now;
  assign consume = due && entry_ready && entry[INDEX_WIDTH-1:0] <= beat_index;
  assign tone = consume && entry[INDEX_WIDTH-1:0] == beat_index && !entry[ENTRY_WIDTH-1];
  assign tone_lane = entry[INDEX_WIDTH +: 2];
  assign tone_entry = pointer_now[5:0];
  assign pop = consume && !early;

  always_comb begin
    mark = '0;
    if (tone) begin
      mark[tone_lane] = 1'b1;
      mark[tone_lane ^ 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_matched <= 1'b0;
      frame_count <= '0;
      pointer <= '0;
    end else begin
      if (stop) begin
        frame_matched <= 1'b0;
      end else if (zero) begin
        frame_matched <= cal_enable;
        frame_count <= tone_count;
      end
      if (beat_valid) begin
        pointer <= pointer_now + {6'd0, consume};
      end
    end
  end

  // Prefetch reads, one row a cycle while the queue and the reads in flight leave room
  logic restart;
  logic [6:0] fetch;
  logic fetch_sampled;
  logic fetch_captured;
  logic [3:0] queue_used;

  assign restart = zero && !stop;
  assign queue_used = {1'b0, queue_count} + {3'd0, fetch_sampled} + {3'd0, fetch_captured};

  always_comb begin
    if (restart) begin
      prefetch_read = cal_enable && tone_count > 7'd3;
      prefetch_row = 6'd3;
    end else begin
      prefetch_read = frame_matched && !stop && fetch < frame_count && queue_used < 4'd4;
      prefetch_row = fetch[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= 7'd3;
      fetch_sampled <= 1'b0;
      fetch_captured <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (restart) begin
      fetch <= prefetch_read ? 7'd4 : 7'd3;
      fetch_sampled <= prefetch_read;
      fetch_captured <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (prefetch_read) begin
        fetch <= fetch + 7'd1;
      end
      fetch_sampled <= prefetch_read;
      fetch_captured <= fetch_sampled;
      if (fetch_captured) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, fetch_captured} - {2'd0, pop};
    end
  end

  // Queue rows
  logic [3:0] queue_clk;

  for (genvar r = 0; r < 4; r++) begin : g_queue
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (fetch_captured && queue_tail == 2'(r)),
      .scan_en  (scan_en),
      .gated_clk(queue_clk[r])
    );

    logic [ENTRY_WIDTH-1:0] row;

    always_ff @(posedge queue_clk[r]) begin
      row <= place(reference_bin);
    end

    assign queue[r] = row;
  end

  // Entry p is always fetched by the time its beat can come.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) due |-> entry_ready);
  // verilator lint_on SYNCASYNCNET

endmodule
