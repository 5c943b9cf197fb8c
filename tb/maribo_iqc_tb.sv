// Maribo-IQC self-checking top-level testbench
`timescale 1ns / 1ps

`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

module maribo_iqc_tb;
  import iqc_pkg::*;
  import tb_iqc_pkg::*;

  localparam int LATENCY = 11;
  localparam int NO_LANE = -1;

  // MBIST run lengths in cycles. At 2,048 points a run with the engine idle takes exactly 10,263,
  // the March's 10,240 steps and 23 of start and end. At 4,096 points the two-port March takes
  // 10,248 steps, so the same start and end give 10,271. Every run stays within 12,000.
  localparam int MBIST_RUN_CYCLES = FRAME_POINTS == 4096 ? 10271 : 10263;
  localparam int MBIST_IN_FLIGHT_LIMIT = FRAME_POINTS == 4096 ? 12000 : 10400;

  // Tone spacing, wider at 4,096 points so that the tones reach the upper beat indices
  localparam int SPREAD = FRAME_BEATS / 512;

  // Clocks and resets

  realtime clk_half = 4.34;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic edge_rst_n = 1'b1;
  logic free_rst_n = 1'b1;
  wire rst_n = edge_rst_n & free_rst_n;
  logic reg_rst_n = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // The register clock starts 3.3 ns late, so its edges drift across the core clock's
  initial begin
    #3.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // Device under test

  logic in_valid = 1'b0;
  logic in_frame_start = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_frame_start;
  logic [127:0] out_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  `IQC_TOP dut (.*);

  // Inputs change at falling edges, so the bench and the block sample the same values. The runs
  // set the next values and these module processes apply them, because the simulator did not
  // always re-evaluate the block's logic after a class method wrote an input directly.
  logic next_valid = 1'b0;
  logic next_frame_start = 1'b0;
  logic [127:0] next_data = '0;
  logic next_req = 1'b0;
  logic next_write = 1'b0;
  logic [11:0] next_addr = '0;
  logic [31:0] next_wdata = '0;
  logic next_rst_n = 1'b1;
  logic next_reg_rst_n = 1'b0;

  always @(negedge clk) begin
    in_valid <= next_valid;
    in_frame_start <= next_frame_start;
    in_data <= next_data;
  end

  // Resets also change at falling edges, which are asynchronous to the rising edges that
  // sample them
  always @(negedge clk)
    edge_rst_n <= next_rst_n;

  // A run can also pull rst_n low at any instant. It sets the delay and the length and counts
  // the pulse up, and the pulse starts that long after the count.
  realtime pulse_delay = 0.0;
  realtime pulse_length = 0.0;
  int pulses_asked = 0;
  int pulses_done = 0;

  always @(pulses_asked) begin
    #(pulse_delay) free_rst_n = 1'b0;
    #(pulse_length) free_rst_n = 1'b1;
    pulses_done++;
  end

  logic next_test_mode = 1'b0;

  always @(negedge clk)
    test_mode <= next_test_mode;

  always @(negedge reg_clk)
    reg_rst_n <= next_reg_rst_n;

  always @(negedge reg_clk) begin
    reg_req <= next_req;
    reg_write <= next_write;
    reg_addr <= next_addr;
    reg_wdata <= next_wdata;
  end

  // Errors and run control

  string test_name = "workload";
  string vector_folder = FRAME_POINTS == 4096 ? "tests/cases/4k" : "tests/cases";
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endtask

  // Bench model of the block

  logic [31:0] lane_table [4][3][FRAME_BEATS];
  bit lane_known [4][3][FRAME_BEATS];
  logic [63:0] wide_table [3][64];
  bit wide_known [3][64];

  logic [31:0] ctrl;
  int tone_count;
  int cal_count;
  bit cal_count_known;
  bit overflow;
  bit frame_error;
  logic [3:0] tbl_select;
  int tbl_index;
  logic [31:0] low_half;
  bit low_half_known;
  logic [31:0] dither;
  int capture_slot;
  bit mbist_done;
  logic [14:0] mbist_fail;
  bit mbist_window;

  bit locked;
  int beat_index;
  bit matched;
  int frame_tone_count;
  int pointer;
  int release_edges;

  // Register-port table write in flight: beats of its word may see either value
  bit pending_valid;
  int pending_lane;
  int pending_table;
  int pending_index;
  logic [31:0] pending_data;

  function automatic void model_core_reset();
    ctrl = 32'h41;
    tone_count = 0;
    cal_count = 0;
    cal_count_known = 1'b1;
    overflow = 1'b0;
    frame_error = 1'b0;
    tbl_select = '0;
    tbl_index = 0;
    low_half_known = 1'b0;
    dither = 32'd1;
    capture_slot = 0;
    mbist_done = 1'b0;
    mbist_fail = '0;
    mbist_window = 1'b0;
    locked = 1'b0;
    beat_index = 0;
    matched = 1'b0;
    frame_tone_count = 0;
    pointer = 0;
  endfunction

  function automatic void forget_tables();
    for (int l = 0; l < 4; l++)
      for (int t = 0; t < 3; t++)
        for (int i = 0; i < FRAME_BEATS; i++)
          lane_known[l][t][i] = 1'b0;
    for (int w = 0; w < 3; w++)
      for (int i = 0; i < 64; i++)
        wide_known[w][i] = 1'b0;
  endfunction

  initial begin
    forget_tables();
    model_core_reset();
    pending_valid = 1'b0;
    release_edges = 0;
  end

  // Scoreboard

  typedef struct {
    longint cycle;
    bit frame_start;
    logic [127:0] data;
    logic [127:0] alternative;
  } expect_t;

  expect_t expected [$];
  longint beats_in = 0;
  longint beats_out = 0;
  longint first_out = -1;
  longint last_out = -1;
  int latency_max = 0;
  int latency_min = 1000;
  bit checking = 1'b0;
  int tone_beats = 0;

  // Python vectors, compared beside the bench's own model
  logic [129:0] reference_out [$];
  bit reference_active = 1'b0;

  int reset_falls = 0;
  longint checking_from = -1;

  always @(posedge rst_n)
    if (reset_falls > 0)
      tb_macro_pkg::reset_done = 1'b1;

  always @(negedge rst_n)
    reset_falls++;

  // Core reset. rst_n is sampled at every rising edge, and the clk logic is in reset after an
  // edge whose sample one edge earlier was low, which puts its entry on the second edge after
  // the fall. Its exit comes on the third edge after the rise (release_edges below).
  logic [3:0] rst_samples = '1;
  bit core_reset = 1'b0;
  int reset_entries = 0;

  // Beats that have not come out by the entry edge are dropped, and the model starts again
  function automatic void enter_reset();
    if (reset_entries == 0)
      checking_from = cycle + 1;
    expected.delete();
    model_core_reset();
    reset_entries++;
  endfunction

  // rst_n when the acknowledge rose, which tells a write executed before the reset
  bit ack_in_reset = 1'b0;

  always @(posedge reg_ack)
    ack_in_reset = rst_n === 1'b0;

  bit trace = 1'b0;
  bit routed_delays = 1'b0;
  bit gap_watch = 1'b0;
  realtime clk_rise = 0.0;
  int gaps;
  longint gap_length;
  longint last_valid;

  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;
    if (trace && (in_valid === 1'b1 || out_valid === 1'b1))
      $display("cycle %0d in %b %b %h out %b %b %h", cycle, in_valid, in_frame_start, in_data,
               out_valid, out_frame_start, out_data);
    rst_samples = {rst_samples[2:0], rst_n === 1'b1};
    if (rst_samples[0] && release_edges < 1000000)
      release_edges++;
    else if (!rst_samples[0])
      release_edges = 0;
    if (cycle == checking_from)
      checking = 1'b1;
    if (checking && !gap_watch)
      check_output();
    if (!rst_samples[1] && !core_reset)
      enter_reset();
    core_reset = !rst_samples[1];
    if (checking && !gap_watch)
      take_input();
    if (gap_watch)
      watch_gap();
  end

  // Output of an MBIST run that meets a frame start in every cycle. The beats of the cycles
  // from the one after the start write up to the one before done are dropped, and out_valid
  // shows that gap 11 cycles later.
  task automatic watch_gap();
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      return;
    end
    if (!out_valid)
      return;
    if (out_frame_start !== 1'b1)
      fail("out_frame_start is low on the output of a frame start");
    if (last_valid >= 0 && cycle - last_valid > 1) begin
      gaps++;
      gap_length = cycle - last_valid - 1;
    end
    last_valid = cycle;
  endtask

  task automatic check_output();
    expect_t head;
    int latency;
    logic [127:0] got;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      return;
    end
    while (expected.size() > 0 && expected[0].cycle + LATENCY < cycle) begin
      fail($sformatf("beat taken in cycle %0d did not come out", expected[0].cycle));
      void'(expected.pop_front());
    end
    if (out_valid) begin
      beats_out++;
      if (first_out < 0)
        first_out = cycle;
      last_out = cycle;
      if (expected.size() == 0) begin
        fail("output beat with no input beat");
        return;
      end
      head = expected.pop_front();
      latency = int'(cycle - head.cycle);
      if (latency > latency_max)
        latency_max = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency != LATENCY)
        fail($sformatf("latency %0d cycles", latency));
      if (out_frame_start !== head.frame_start)
        fail($sformatf("out_frame_start %b, expected %b", out_frame_start, head.frame_start));
      got = out_data;
      for (int l = 0; l < 4; l++)
        if (got[32*l+:32] !== head.data[32*l+:32] && got[32*l+:32] !== head.alternative[32*l+:32])
          fail($sformatf("lane %0d of beat from cycle %0d: got %h, expected %h", l, head.cycle,
                         got[32*l+:32], head.data[32*l+:32]));
      if (reference_active) begin
        if (reference_out.size() == 0)
          fail("more output beats than the vector file holds");
        else if ({out_frame_start, out_data} !== reference_out[0][128:0])
          fail($sformatf("vector mismatch: got %b %h, file %h", out_frame_start, out_data,
                         reference_out[0]));
        if (reference_out.size() > 0)
          void'(reference_out.pop_front());
      end
    end else if (out_data !== '0 || out_frame_start !== 1'b0) begin
      fail($sformatf("out_data %h or out_frame_start %b while out_valid is low", out_data,
                     out_frame_start));
    end
  endtask

  task automatic take_input();
    if (in_valid !== 1'b1)
      return;
    // A beat is taken only with rst_n high at this edge and the three before it. The core takes
    // beats in the edges up to its entry into reset too, but they never come out and their tones
    // are lost.
    if (release_edges <= 3 || mbist_window)
      return;
    if (locked && (in_frame_start === 1'b1) != (beat_index == FRAME_BEATS - 1))
      frame_error = 1'b1;
    if (in_frame_start === 1'b1) begin
      locked = 1'b1;
      beat_index = 0;
    end else if (!locked) begin
      return;
    end else begin
      beat_index = (beat_index + 1) % FRAME_BEATS;
    end
    process_beat(in_data, in_frame_start, beat_index);
  endtask

  // A register write may race a tone word on purpose, and during an overflow the records that
  // are kept are not known, so those tones only make their words unknown
  bit race_allowed = 1'b0;
  bit updates_unknown = 1'b0;

  // Inputs of the last LMS step, for runs that work out other orders of events
  logic [31:0] last_x;
  logic [31:0] last_y;
  logic [31:0] last_u;
  logic [31:0] last_t;
  logic [31:0] last_dither;
  int last_shift;

  // In test_mode every SRAM read-data capture flop loads 0
  bit sram_forced = 1'b0;

  function automatic logic [31:0] table_word(input int lane, input int t, input int index,
                                             input bit alternative);
    if (sram_forced)
      return '0;
    if (alternative && pending_valid && pending_lane == lane && pending_table == t
        && pending_index == index)
      return pending_data;
    return lane_table[lane][t][index];
  endfunction

  task automatic process_beat(input logic [127:0] data, input logic frame_start, input int index);
    expect_t entry;
    logic [31:0] results [4];
    int tone_lane;
    int tone_pointer;
    int lane;
    int entry_index;
    logic [31:0] x;
    logic [31:0] v;
    logic [31:0] y;
    bit bypass;

    // Tone matcher
    if (index == 0) begin
      matched = ctrl[1];
      frame_tone_count = tone_count;
      pointer = 0;
    end
    tone_lane = NO_LANE;
    tone_pointer = 0;
    if (matched && pointer < frame_tone_count) begin
      if (!wide_known[0][pointer])
        fail($sformatf("bench: tone entry %0d was never written", pointer));
      tone_place(int'(wide_table[0][pointer][BIN_BITS-1:0]), lane, entry_index);
      if (entry_index <= index) begin
        if (entry_index == index && lane != NO_LANE) begin
          tone_lane = lane;
          tone_pointer = pointer;
        end
        pointer++;
      end
    end

    // Lanes
    bypass = ctrl[0];
    entry.cycle = cycle;
    entry.frame_start = frame_start;
    for (int l = 0; l < 4; l++) begin
      x = data[32*l+:32];
      v = data[32*image_slot(l, index)+:32];
      if (!bypass || (tone_lane == l || tone_lane == (l ^ 1)) && !updates_unknown)
        for (int t = 0; t < 3; t++)
          if (!lane_known[l][t][index])
            fail($sformatf("bench: lane %0d table %0d word %0d read before it was loaded", l, t,
                           index));
      // In bypass only the tone's two lanes need their results
      if (!bypass || tone_lane == l || tone_lane == (l ^ 1)) begin
        y = correct(x, v, table_word(l, 0, index, 0), table_word(l, 1, index, 0));
        results[l] = y;
      end
      entry.data[32*l+:32] = bypass ? x : spur_stage(y, table_word(l, 2, index, 0));
      entry.alternative[32*l+:32] = entry.data[32*l+:32];
      if (!bypass && pending_valid && pending_lane == l && pending_index == index) begin
        y = correct(x, v, table_word(l, 0, index, 1), table_word(l, 1, index, 1));
        entry.alternative[32*l+:32] = spur_stage(y, table_word(l, 2, index, 1));
      end
    end
    expected.push_back(entry);
    beats_in++;

    if (tone_lane != NO_LANE)
      update(tone_lane, tone_pointer, index, data[32*tone_lane+:32], results[tone_lane],
             results[tone_lane ^ 1]);
  endtask

  // Capture record and LMS step of one tone, applied at once
  task automatic update(input int lane, input int entry_pointer, input int index,
                        input logic [31:0] x, input logic [31:0] y, input logic [31:0] u);
    int image;
    logic [31:0] new_a;
    logic [31:0] new_b;
    logic [INDEX_BITS+7:0] tag;
    image = lane ^ 1;
    tone_beats++;
    if (updates_unknown) begin
      lane_known[lane][0][index] = 1'b0;
      lane_known[image][1][index] = 1'b0;
      cal_count_known = 1'b0;
      return;
    end
    if (pending_valid && pending_table < 2 && pending_index == index
        && (pending_lane == lane || pending_lane == image) && !race_allowed)
      fail("bench: a register write in flight meets a tone word");
    last_x = x;
    last_y = y;
    last_u = u;
    last_t = wide_table[0][entry_pointer][63:32];
    last_dither = dither;
    last_shift = int'(ctrl[7:4]);
    tag = {6'(entry_pointer), 2'(lane), INDEX_BITS'(index)};
    wide_table[1][capture_slot] = {y, x};
    wide_table[2][capture_slot] = {32'(tag), u};
    wide_known[1][capture_slot] = 1'b1;
    wide_known[2][capture_slot] = 1'b1;
    capture_slot = (capture_slot + 1) % 64;
    lms(lane_table[lane][0][index], lane_table[image][1][index], x, y, u,
        wide_table[0][entry_pointer][63:32], int'(ctrl[7:4]), dither, new_a, new_b);
    lane_table[lane][0][index] = new_a;
    lane_table[image][1][index] = new_b;
    dither = lfsr_next(dither);
    cal_count = (cal_count + 1) % 65536;
  endtask

  // Register port host

  int reg_timeout = 400;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;

  always @(posedge reg_clk) begin
    if (checking) begin
      if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack high during reg_rst_n");
      if (reg_ack === 1'b0 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && ack_previous === 1'b0 && req_previous !== 1'b1)
        fail("reg_ack rose with no request");
      if (reg_ack === 1'b0 && ack_previous === 1'b1 && req_previous === 1'b1
          && reg_rst_n === 1'b1)
        fail("reg_ack fell while the request was held");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
    end
    ack_previous = reg_ack;
    req_previous = reg_req;
  end

  function automatic int window_size(input logic [3:0] select);
    return (select[1:0] == 2'd3 && select != 4'd15) ? 128 : FRAME_BEATS;
  endfunction

  // Register access in the bench model, at the acknowledge; known is 0 where the result is free
  function automatic logic [31:0] model_access(input bit write, input logic [11:0] address,
                                               input logic [31:0] data, output bit known);
    logic [31:0] result;
    int lane;
    int t;
    int row;
    known = 1'b1;
    result = '0;
    case (address)
      ADDR_ID:
        result = ID_WORD;
      ADDR_CTRL: begin
        if (write)
          ctrl = data & 32'hF3;
        result = ctrl;
      end
      ADDR_STATUS: begin
        if (write && data[2])
          overflow = 1'b0;
        if (write && data[4])
          frame_error = 1'b0;
        result = {27'd0, frame_error, mbist_window, overflow, matched, locked};
      end
      ADDR_TONE_COUNT: begin
        if (write)
          tone_count = (data[6:0] > 64) ? 64 : int'(data[6:0]);
        result = tone_count;
      end
      ADDR_CAL_COUNT: begin
        result = cal_count;
        known = cal_count_known;
      end
      ADDR_MBIST_STATUS: begin
        result = {14'd0, mbist_window, mbist_done, 1'b0, mbist_fail};
        known = !mbist_window;
      end
      ADDR_TBL_SELECT: begin
        if (write) begin
          tbl_select = data[3:0];
          tbl_index = tbl_index % window_size(tbl_select);
        end
        result = tbl_select;
      end
      ADDR_TBL_INDEX: begin
        if (write)
          tbl_index = int'(data[INDEX_BITS-1:0]) % window_size(tbl_select);
        result = tbl_index;
      end
      ADDR_TBL_DATA: begin
        lane = tbl_select >> 2;
        t = tbl_select & 3;
        if (t != 3) begin
          if (write) begin
            lane_table[lane][t][tbl_index] = data;
            lane_known[lane][t][tbl_index] = 1'b1;
          end
          result = lane_table[lane][t][tbl_index];
          known = lane_known[lane][t][tbl_index];
        end else if (lane != 3) begin
          row = tbl_index >> 1;
          if (write && tbl_index[0] == 1'b0) begin
            low_half = data;
            low_half_known = 1'b1;
          end else if (write) begin
            wide_table[lane][row] = {data, low_half};
            wide_known[lane][row] = low_half_known;
          end
          result = tbl_index[0] ? wide_table[lane][row][63:32] : wide_table[lane][row][31:0];
          known = wide_known[lane][row];
        end
        if (sram_forced) begin
          result = '0;
          known = 1'b1;
        end
        tbl_index = (tbl_index + 1) % window_size(tbl_select);
      end
      default:
        result = '0;
    endcase
    return result;
  endfunction

  // Host, beat driver and runs. They sit in a class so that the simulator keeps each task as
  // one routine, where module tasks would be copied into every caller.
  class bench_runner;

    // Reads drive random write data, or all ones where a run asks for it
    bit junk_ones = 1'b0;

    // One four-phase transfer, driven and sampled at falling reg_clk edges
    task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic [31:0] model_data,
                            output bit known, output bit timed_out);
      int waited;
      timed_out = 1'b0;
      if (write && address == ADDR_TBL_DATA && tbl_select[1:0] != 2'd3) begin
        pending_valid = 1'b1;
        pending_lane = tbl_select >> 2;
        pending_table = tbl_select & 3;
        pending_index = tbl_index;
        pending_data = data;
      end
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = write;
      next_addr = address;
      next_wdata = write ? data : junk_ones ? '1 : $urandom;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < reg_timeout);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no acknowledge for %s of %h in %0d reg_clk cycles",
                       write ? "write" : "read", address, reg_timeout));
        timed_out = 1'b1;
      end
      read_data = reg_rdata;
      known = 1'b0;
      if (!timed_out)
        model_data = model_access(write, address, data, known);
      pending_valid = 1'b0;

      // Fields go to junk once the acknowledge is seen
      next_req = 1'b0;
      next_write = 1'($urandom);
      next_addr = 12'($urandom);
      next_wdata = $urandom;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 100);
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall after the request was dropped");
    endtask

    task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      logic [31:0] model_data;
      bit timed_out;
      bit known;
      transfer(1'b1, address, data, read_data, model_data, known, timed_out);
      if (read_data !== '0)
        fail($sformatf("reg_rdata %h on the acknowledge of a write to %h", read_data, address));
    endtask

    task automatic read_reg(input logic [11:0] address, output logic [31:0] read_data);
      logic [31:0] model_data;
      bit timed_out;
      bit known;
      transfer(1'b0, address, '0, read_data, model_data, known, timed_out);
      if (timed_out)
        return;
      if (known && read_data !== model_data)
        fail($sformatf("read of %h (select %0d, index %0d) gave %h, expected %h", address,
                       tbl_select, (tbl_index + window_size(tbl_select) - 1)
                       % window_size(tbl_select), read_data, model_data));
    endtask

    task automatic check_reg(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] read_data;
      read_reg(address, read_data);
      if (read_data !== value)
        fail($sformatf("register %h reads %h, expected %h", address, read_data, value));
    endtask

    task automatic set_window(input int select, input int index);
      write_reg(ADDR_TBL_SELECT, select);
      write_reg(ADDR_TBL_INDEX, index);
    endtask

    task automatic set_ctrl(input bit bypass, input bit cal_enable, input int mu_shift);
      write_reg(ADDR_CTRL, {24'd0, 4'(mu_shift), 2'd0, cal_enable, bypass});
    endtask

    // Beat driver: one beat a cycle, applied at the next falling edge

    task automatic beat(input logic valid, input logic frame_start, input logic [127:0] data);
      @(posedge clk);
      next_valid = valid;
      next_frame_start = frame_start;
      next_data = data;
    endtask

    // Idle cycles carry junk, frame starts included, which must be ignored
    task automatic idle(input int cycles);
      for (int i = 0; i < cycles; i++)
        beat(1'b0, 1'($urandom), {$urandom, $urandom, $urandom, $urandom});
    endtask

    typedef struct {
      int bin;
      logic [31:0] x;
      logic [31:0] x_image;
      logic [31:0] t;
    } tone_t;

    tone_t tones [$];
    int amplitude = 8000;

    function automatic logic [31:0] random_bin(input int size);
      int r;
      int i;
      r = int'($urandom % (2 * size + 1)) - size;
      i = int'($urandom % (2 * size + 1)) - size;
      return pack(r, i);
    endfunction

    // Tone of each beat index, looked up once a frame
    int tone_at [FRAME_BEATS];
    bit tone_map = 1'b0;

    function automatic void map_tones();
      int lane;
      int entry_index;
      foreach (tone_at[i])
        tone_at[i] = -1;
      foreach (tones[n]) begin
        tone_place(tones[n].bin, lane, entry_index);
        if (lane != NO_LANE)
          tone_at[entry_index] = n;
      end
    endfunction

    function automatic logic [127:0] frame_beat(input int index);
      logic [127:0] data;
      int lane;
      int entry_index;
      for (int l = 0; l < 4; l++)
        data[32*l+:32] = random_bin(amplitude);
      if (!tone_map)
        map_tones();
      if (tone_at[index] >= 0) begin
        tone_place(tones[tone_at[index]].bin, lane, entry_index);
        data[32*lane+:32] = tones[tone_at[index]].x;
        data[32*(lane^1)+:32] = tones[tone_at[index]].x_image;
      end
      return data;
    endfunction

    task automatic send_frame(input int length, input int valid_percent = 100);
      int index;
      index = 0;
      map_tones();
      tone_map = 1'b1;
      while (index < length) begin
        if (valid_percent < 100 && int'($urandom % 100) >= valid_percent) begin
          idle(1);
        end else begin
          beat(1'b1, index == 0, frame_beat(index % FRAME_BEATS));
          index++;
        end
      end
      tone_map = 1'b0;
    endtask

    task automatic send_stream(input int count);
      for (int i = 0; i < count; i++)
        beat(1'b1, 1'b0, frame_beat(i % FRAME_BEATS));
    endtask

    task automatic send_frames(input int count, input int length = FRAME_BEATS);
      for (int f = 0; f < count; f++)
        send_frame(length);
    endtask

    // Table loading

    function automatic logic [31:0] random_a();
      return pack(16384 + int'($urandom % 1001) - 500, int'($urandom % 1001) - 500);
    endfunction

    function automatic logic [31:0] random_b(input int size);
      return pack(int'($urandom % (2 * size + 1)) - size, int'($urandom % (2 * size + 1)) - size);
    endfunction

    function automatic logic [31:0] random_spur(input int size, input int blank_per_64);
      logic [31:0] word;
      word[14:0] = 15'(int'($urandom % (2 * size + 1)) - size);
      word[29:15] = 15'(int'($urandom % (2 * size + 1)) - size);
      word[30] = 1'($urandom);
      word[31] = int'($urandom % 64) < blank_per_64;
      return word;
    endfunction

    // Fills the preload images with typical tables; lane tables only
    task automatic plan_tables(input int b_size, input int spur_size, input int blank_per_64);
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < FRAME_BEATS; i++) begin
          tb_macro_pkg::preload[3*l][i] = {32'd0, random_a()};
          tb_macro_pkg::preload[3*l+1][i] = {32'd0, random_b(b_size)};
          tb_macro_pkg::preload[3*l+2][i] = {32'd0, random_spur(spur_size, blank_per_64)};
        end
      for (int id = 0; id < 12; id++)
        tb_macro_pkg::preload_enable[id] = 1'b1;
    endtask

    function automatic int macro_select(input int id);
      return (id < 12) ? 4 * (id / 3) + id % 3 : 4 * (id - 12) + 3;
    endfunction

    // A signature word written through the port names each macro; its preload image follows
    task automatic identify_macros();
      int select;
      for (int id = 0; id < 15; id++) begin
        select = macro_select(id);
        set_window(select, 0);
        write_reg(ADDR_TBL_DATA, {tb_macro_pkg::SIGNATURE, 4'(id)});
        if (id >= 12)
          write_reg(ADDR_TBL_DATA, 32'h0);
      end
      for (int id = 0; id < 15; id++) begin
        if (tb_macro_pkg::owner[id] == "")
          fail($sformatf("no macro took the signature of table %0d", id));
        for (int other = 0; other < id; other++)
          if (tb_macro_pkg::owner[id] == tb_macro_pkg::owner[other])
            fail($sformatf("tables %0d and %0d land in one macro", other, id));
        if (tb_macro_pkg::preload_enable[id])
          for (int i = 0; i < FRAME_BEATS; i++)
            if (id < 12) begin
              lane_table[id / 3][id % 3][i] = tb_macro_pkg::preload[id][i][31:0];
              lane_known[id / 3][id % 3][i] = 1'b1;
            end else if (i < 64) begin
              wide_table[id - 12][i] = tb_macro_pkg::preload[id][i];
              wide_known[id - 12][i] = 1'b1;
            end
        tb_macro_pkg::preload_enable[id] = 1'b0;
      end
    endtask

    // Reference list and count through the register port, with calibration off. The bits above
    // the bin number carry junk.
    task automatic write_tones(input int count = -1);
      logic [31:0] junk;
      set_window(SELECT_REFERENCE, 0);
      foreach (tones[n]) begin
        junk = ($urandom & 32'h000A_5A5A) << BIN_BITS;
        write_reg(ADDR_TBL_DATA, junk | (32'(tones[n].bin) & ((32'd1 << BIN_BITS) - 1)));
        write_reg(ADDR_TBL_DATA, tones[n].t);
      end
      write_reg(ADDR_TONE_COUNT, count < 0 ? tones.size() : count);
    endtask

    // Reads back words of one lane table through the window and compares with the model
    task automatic check_lane_words(input int lane, input int t, input int first, input int count);
      logic [31:0] read_data;
      set_window(4 * lane + t, first);
      for (int i = 0; i < count; i++)
        read_reg(ADDR_TBL_DATA, read_data);
    endtask

    // A and B words that the listed tones update
    task automatic check_tone_words();
      int lane;
      int index;
      foreach (tones[n]) begin
        tone_place(tones[n].bin, lane, index);
        if (lane == NO_LANE)
          continue;
        check_lane_words(lane, 0, index, 1);
        check_lane_words(lane ^ 1, 1, index, 1);
      end
    endtask

    task automatic check_cal_count();
      logic [31:0] read_data;
      read_reg(ADDR_CAL_COUNT, read_data);
    endtask

    // Start-up and reset

    // The clock first runs with rst_n high from the power-up state. Every reset register is then
    // at 1 when rst_n falls, so the fall reaches the lanes' flops as an edge even in a two-state
    // simulation, which otherwise leaves flops behind a closed clock gate unreset.
    task automatic start_up();
      next_rst_n = 1'b1;
      repeat (4) @(posedge clk);
      next_rst_n = 1'b0;
      next_reg_rst_n = 1'b0;
      repeat (8) @(posedge clk);
      #1.7 next_rst_n = 1'b1;
      #2.9 next_reg_rst_n = 1'b1;
      repeat (12) @(posedge clk);
    endtask

    // MBIST start, run and status; returns the cycles from the start's acknowledge to done
    task automatic mbist_run(input logic [14:0] expect_fail, output longint cycles,
                             input bit with_beats = 1'b0);
      logic [31:0] status;
      longint start;
      reg_timeout = 40000;
      write_reg(ADDR_MBIST_CTRL, 32'd1);
      start = cycle;
      mbist_window = 1'b1;
      locked = 1'b0;
      matched = 1'b0;
      forget_tables();
      cal_count_known = 1'b0;
      do begin
        read_reg(ADDR_MBIST_STATUS, status);
        if (status[16] == 1'b0 && status[17] !== 1'b1)
          fail($sformatf("MBIST_STATUS %h during the run: busy is low", status));
        if (status[16] == 1'b0 && status[14:0] !== '0)
          fail($sformatf("MBIST_STATUS %h during the run: fail bits set", status));
      end while (status[16] !== 1'b1 && cycle - start < 30000);
      cycles = cycle - start;
      mbist_window = 1'b0;
      mbist_done = 1'b1;
      mbist_fail = expect_fail;
      if (status !== {15'd0, 1'b1, 1'b0, expect_fail})
        fail($sformatf("MBIST_STATUS %h, expected done with fail bits %h", status, expect_fail));
      reg_timeout = 400;
    endtask

    // Runs

    task automatic run_workload();
      longint window;
      amplitude = 8000;
      plan_tables(300, 100, 2);
      identify_macros();
      for (int n = 0; n < 8; n++) begin
        tones.push_back('{bin: tone_bin(n % 4, 40 + 57 * SPREAD * n), x: random_bin(12000),
                          x_image: random_bin(2000), t: '0});
        tones[n].t = tones[n].x;
      end
      write_tones();
      set_ctrl(1'b0, 1'b1, 4);
      idle(8);
      send_frames(8);
      idle(LATENCY + 4);
      window = last_out - first_out + 1;
      $display("FIGURE bins_per_cycle %.3f", 4.0 * real'(beats_out) / real'(window));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (beats_out != 8 * FRAME_BEATS || window != 8 * FRAME_BEATS)
        fail($sformatf("%0d beats out over %0d cycles, expected %0d back to back", beats_out,
                       window, 8 * FRAME_BEATS));
      idle(600);
      check_cal_count();
      check_tone_words();
    endtask

    function automatic tone_t make_tone(input int lane, input int index, input int size,
                                        input int image_size);
      tone_t tone;
      tone.bin = tone_bin(lane, index);
      tone.x = random_bin(size);
      tone.x_image = random_bin(image_size);
      tone.t = pack(part(tone.x, 0, 16) + int'($urandom % 401) - 200,
                    part(tone.x, 16, 16) + int'($urandom % 401) - 200);
      return tone;
    endfunction

    // Tones in 64 consecutive beats, first at the frame start and then at its end
    task automatic run_cal_deadline();
      longint start;
      logic [31:0] read_data;
      int n;
      plan_tables(300, 100, 0);
      identify_macros();
      for (int j = 0; j < 64; j++)
        tones.push_back(make_tone(j == 0 ? 2 : j % 4, j, 10000, 3000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 2);
      idle(8);

      // The capture buffer is read through the register port while the engine reads its
      // records, from beat 100, when this frame's records are all written, to 72 beats before
      // the frame's end
      start = cycle;
      fork
        send_frames(4);
        for (int f = 0; f < 4; f++) begin
          wait (cycle >= start + FRAME_BEATS * f + 100);
          while (cycle < start + FRAME_BEATS * f + FRAME_BEATS - 72) begin
            set_window(n % 2 ? SELECT_CAPTURE1 : SELECT_CAPTURE0, int'($urandom % 128));
            read_reg(ADDR_TBL_DATA, read_data);
            n++;
          end
        end
      join
      idle(600);
      check_cal_count();
      check_tone_words();
      check_lane_words(0, 0, 0, 64);

      set_ctrl(1'b0, 1'b0, 2);
      tones.delete();
      for (int j = FRAME_BEATS - 64; j < FRAME_BEATS; j++)
        tones.push_back(make_tone(j % 4, j, 10000, 3000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 2);
      idle(8);
      send_frames(4);
      idle(600);
      check_cal_count();
      check_tone_words();
      set_window(SELECT_CAPTURE0, 0);
      for (int i = 0; i < 128; i++) begin
        logic [31:0] read_data;
        read_reg(ADDR_TBL_DATA, read_data);
      end
      set_window(SELECT_CAPTURE1, 0);
      for (int i = 0; i < 128; i++) begin
        logic [31:0] read_data;
        read_reg(ADDR_TBL_DATA, read_data);
      end

      set_ctrl(1'b0, 1'b0, 2);
      cal_count_wrap();
      capture_overflow();
    endtask

    // 64 tones a frame, at least eight beats apart so that the engine keeps up, for 1,025
    // frames: the count passes 1,024 and 32,768 and wraps at 65,536
    task automatic cal_count_wrap();
      tones.delete();
      for (int n = 0; n < 64; n++)
        tones.push_back(make_tone(n % 4, 1 + 8 * SPREAD * n, 9000, 2000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 6);
      idle(8);
      for (int f = 0; f < 1025; f++) begin
        send_frame(FRAME_BEATS);
        if (f == 16 || f == 512 || f == 1023 || f == 1024) begin
          idle(60);
          check_cal_count();
        end
      end
      idle(600);
      check_cal_count();
      check_tone_words();
      set_ctrl(1'b0, 1'b0, 6);
    endtask

    // Frames of four beats with tones in beats 1 to 3 bring three records every four cycles, more
    // than the engine takes, so the capture buffer fills and records are dropped. Which records are
    // kept is not known, so bypass is on and the tones' words are reloaded afterwards. The count
    // tells how many updates were made, and the dither register has stepped once for each.
    task automatic capture_overflow();
      logic [31:0] read_data;
      int count_before;
      int updates;
      int lane;
      int index;
      tones.delete();
      tones.push_back(make_tone(0, 1, 9000, 2000));
      tones.push_back(make_tone(2, 2, 9000, 2000));
      tones.push_back(make_tone(3, 3, 9000, 2000));
      write_tones();
      read_reg(ADDR_CAL_COUNT, read_data);
      count_before = int'(read_data);
      set_ctrl(1'b1, 1'b1, 6);
      idle(8);
      updates_unknown = 1'b1;
      send_frames(100, 4);
      idle(8);
      overflow = 1'b1;
      check_reg(ADDR_STATUS, 32'h17);
      write_reg(ADDR_STATUS, 32'hFFFF_FFFB);
      check_reg(ADDR_STATUS, 32'h7);
      write_reg(ADDR_STATUS, 32'h4);
      check_reg(ADDR_STATUS, 32'h3);
      idle(600);
      updates_unknown = 1'b0;
      read_reg(ADDR_CAL_COUNT, read_data);
      updates = (int'(read_data) - count_before + 65536) % 65536;
      $display("overflow: %0d of 300 tones updated", updates);
      if (updates <= 64 || updates >= 300)
        fail($sformatf("%0d of 300 tones updated with the capture buffer overflowing", updates));
      cal_count = int'(read_data);
      cal_count_known = 1'b1;
      for (int n = 0; n < updates; n++)
        dither = lfsr_next(dither);
      capture_slot = (capture_slot + updates) % 64;
      for (int i = 0; i < 64; i++) begin
        wide_known[1][i] = 1'b0;
        wide_known[2][i] = 1'b0;
      end
      check_reg(ADDR_STATUS, 32'h3);

      // Reload the tones' words, then calibrate normally again
      foreach (tones[n]) begin
        tone_place(tones[n].bin, lane, index);
        set_window(4 * lane, index);
        write_reg(ADDR_TBL_DATA, random_a());
        set_window(4 * (lane ^ 1) + 1, index);
        write_reg(ADDR_TBL_DATA, random_b(300));
      end
      set_ctrl(1'b0, 1'b1, 6);
      idle(8);
      send_frames(2);
      idle(600);
      check_tone_words();
      check_cal_count();
    endtask

    // Blanked tone bins and a spur vector equal to the tone at others
    task automatic run_cal_blank_spur();
      int lane;
      int index;
      plan_tables(300, 100, 0);
      for (int n = 0; n < 16; n++)
        tones.push_back(make_tone(n % 4, 3 + 31 * SPREAD * n, 8000, 1500));
      foreach (tones[n]) begin
        tones[n].t = pack(part(tones[n].x, 0, 16) * 9 / 8, part(tones[n].x, 16, 16) * 9 / 8);
        tone_place(tones[n].bin, lane, index);
        if (n % 2 == 0)
          tb_macro_pkg::preload[3*lane+2][index] = {32'd0, 1'b1, 31'($urandom)};
        else
          tb_macro_pkg::preload[3*lane+2][index] = {32'd0, 2'b00,
                                                     15'(part(tones[n].t, 16, 16)),
                                                     15'(part(tones[n].t, 0, 16))};
        if (n % 4 == 0)
          tb_macro_pkg::preload[3*(lane^1)+2][index] = {32'd0, 1'b1, 31'd0};
      end
      identify_macros();
      write_tones();
      set_ctrl(1'b0, 1'b1, 0);
      idle(8);
      for (int f = 0; f < 6; f++) begin
        send_frame(FRAME_BEATS);
        idle(600);
        check_tone_words();
      end
      check_cal_count();
    endtask

    // Table words written and read back during traffic, away from the tone words
    bit traffic_on = 1'b0;
    int traffic_length = FRAME_BEATS;

    task automatic background_traffic();
      while (traffic_on)
        send_frame(traffic_length);
    endtask

    function automatic bit tone_word(input int lane, input int t, input int index);
      int tone_lane;
      int tone_index;
      foreach (tones[n]) begin
        tone_place(tones[n].bin, tone_lane, tone_index);
        if (tone_index == index && t < 2 && (tone_lane == lane || (tone_lane ^ 1) == lane))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    task automatic write_and_check(input int lane, input int t, input int first, input int count);
      logic [31:0] data;
      set_window(4 * lane + t, first);
      for (int i = 0; i < count; i++) begin
        case (t)
          0: data = random_a();
          1: data = random_b(1000) | (32'($urandom) & 32'hF000_F000);
          default: data = random_spur(2000, 8);
        endcase
        write_reg(ADDR_TBL_DATA, data);
      end
      check_lane_words(lane, t, first, count);
    endtask

    task automatic run_table_port();
      int lane;
      int t;
      int first;
      plan_tables(300, 100, 2);
      identify_macros();
      for (int n = 0; n < 8; n++)
        tones.push_back(make_tone(n % 4, 20 + 60 * SPREAD * n, 9000, 2000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 3);
      idle(8);

      // Long frames with calibration
      traffic_on = 1'b1;
      traffic_length = FRAME_BEATS;
      fork
        background_traffic();
        begin
          for (int n = 0; n < 12; n++) begin
            lane = n % 4;
            t = (n / 4) % 3;
            first = int'($urandom % (FRAME_BEATS - 12));
            while (tone_word(lane, t, first) || tone_word(lane, t, first + 1)
                   || tone_word(lane, t, first + 2) || tone_word(lane, t, first + 3)
                   || tone_word(lane, t, first + 4) || tone_word(lane, t, first + 5))
              first = int'($urandom % (FRAME_BEATS - 12));
            write_and_check(lane, t, first, 6);
          end
          traffic_on = 1'b0;
        end
      join
      idle(600);
      check_cal_count();
      check_tone_words();

      // Eight-beat frames read the same few words over and over, so writes meet reads of the
      // same index and of the index one above
      set_ctrl(1'b0, 1'b0, 3);
      traffic_on = 1'b1;
      traffic_length = 8;
      fork
        background_traffic();
        begin
          for (int n = 0; n < 24; n++)
            write_and_check(n % 4, (n / 4) % 3, 0, 9);
          traffic_on = 1'b0;
        end
      join
      idle(20);

      race_engine();
      freeze_engine();
    endtask

    // A register write to an A word against the engine's update of the same word. The tone's bin
    // (64, 0) gives the same result with either A word, so only the order of the accesses decides
    // the outcome. Written before the engine reads the word, the value is updated; written between
    // the engine's read and write, it is overwritten; written after, it stands. The write is swept
    // across the update, and the outcomes must come in that order, the middle one included.
    task automatic race_engine();
      const int index = 20;
      logic [31:0] original;
      logic [31:0] written;
      logic [31:0] candidates [3];
      logic [31:0] unused;
      logic [31:0] read_data;
      int outcome;
      int counts [3];
      int first_seen [3];
      tones.delete();
      tones.push_back('{bin: tone_bin(0, index), x: pack(64, 0), x_image: '0,
                        t: pack(20064, -9936)});
      write_tones();
      set_ctrl(1'b0, 1'b1, 0);
      original = pack(16384, 0);
      written = pack(16300, 5);
      counts = '{0, 0, 0};
      first_seen = '{-1, -1, -1};
      race_allowed = 1'b1;
      for (int offset = 0; offset < 48; offset++) begin
        set_window(0, index);
        write_reg(ADDR_TBL_DATA, original);
        write_reg(ADDR_TBL_INDEX, index);
        idle(4);
        fork
          begin
            send_frame(index + 1);
            idle(60);
          end
          begin
            repeat (offset) @(posedge clk);
            write_reg(ADDR_TBL_DATA, written);
          end
        join
        idle(20);
        lms(written, '0, last_x, last_y, last_u, last_t, last_shift, last_dither, candidates[0],
            unused);
        lms(original, '0, last_x, last_y, last_u, last_t, last_shift, last_dither, candidates[1],
            unused);
        candidates[2] = written;
        lane_known[0][0][index] = 1'b0;
        write_reg(ADDR_TBL_INDEX, index);
        read_reg(ADDR_TBL_DATA, read_data);
        outcome = -1;
        for (int c = 0; c < 3; c++)
          if (read_data === candidates[c])
            outcome = c;
        if (outcome < 0) begin
          fail($sformatf("A word %h after a write at %0d cycles, expected %h, %h or %h", read_data,
                         offset, candidates[0], candidates[1], candidates[2]));
          outcome = 0;
        end else begin
          // The request waits for a reg_clk edge, so the order holds to within one reg_clk period
          for (int later = outcome + 1; later < 3; later++)
            if (first_seen[later] >= 0 && first_seen[later] <= offset - 3)
              fail($sformatf("a write at %0d cycles gave outcome %0d after one at %0d gave %0d",
                             offset, outcome, first_seen[later], later));
        end
        if (first_seen[outcome] < 0)
          first_seen[outcome] = offset;
        counts[outcome]++;
        lane_table[0][0][index] = read_data;
        lane_known[0][0][index] = 1'b1;
      end
      race_allowed = 1'b0;
      $display("register write against an update: %0d before its read, %0d overwritten, %0d after",
               counts[0], counts[1], counts[2]);
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
        fail("the write did not meet all three phases of the update");
      set_ctrl(1'b0, 1'b0, 0);
      tones.delete();
    endtask

    // Two frames of the same length, the first with tones at beats 4 and 5, the second with
    // zeros in their slots, whose updates change nothing. Swept over the length, the second
    // frame's reads of beats 4 and 5 meet the engine's table reads of the first frame's tones, so
    // the engine has to stand still with both tones in flight. In the second sweep the tones are
    // entries 3 and 4, behind three skipped entries: the second frame's start then makes the
    // matcher fetch entries while the engine waits for the reference list, and each tone beat
    // makes it fetch one more, in the cycle after the engine's own read. The reference list is
    // also read through the register port meanwhile. Bypass is on, because the second frame may
    // read a word before its update has landed.
    task automatic freeze_engine();
      tone_t first [2];
      logic [31:0] read_data;
      int first_tone;
      tones.delete();
      tones.push_back(make_tone(2, 4, 9000, 2000));
      tones.push_back(make_tone(0, 5, 9000, 2000));
      set_ctrl(1'b1, 1'b1, 1);
      for (int sweep = 0; sweep < 2; sweep++) begin
        if (sweep == 1) begin
          for (int n = 0; n < 3; n++) begin
            tones.push_front(make_tone(2, 0, 9000, 2000));
            tones[0].bin = n == 1 ? NYQUIST_BIN : 0;
          end
          for (int n = 0; n < 3; n++)
            tones.push_back(make_tone(n, 100 + n, 9000, 2000));
        end
        first_tone = sweep ? 3 : 0;
        idle(8);
        write_tones();
        idle(8);
        for (int length = 6; length < 34; length++) begin
          for (int n = 0; n < 2; n++) begin
            tones[first_tone + n].x = random_bin(9000);
            tones[first_tone + n].x_image = random_bin(2000);
            first[n] = tones[first_tone + n];
          end
          traffic_on = 1'b1;
          fork
            begin
              send_frame(length);
              for (int n = 0; n < 2; n++) begin
                tones[first_tone + n].x = '0;
                tones[first_tone + n].x_image = '0;
              end
              send_frame(length);
              idle(80);
              traffic_on = 1'b0;
            end
            begin
              set_window(SELECT_REFERENCE, int'($urandom % 128));
              while (traffic_on)
                read_reg(ADDR_TBL_DATA, read_data);
            end
          join
          tones[first_tone] = first[0];
          tones[first_tone + 1] = first[1];
          check_lane_words(2, 0, 4, 1);
          check_lane_words(3, 1, 4, 1);
          check_lane_words(0, 0, 5, 1);
          check_lane_words(1, 1, 5, 1);
        end
      end
      check_cal_count();
      set_ctrl(1'b0, 1'b0, 1);
      tones.delete();
    endtask

    // Resets of each domain alone
    task automatic run_resets();
      logic [31:0] read_data;
      logic [31:0] index_before;
      bit timed_out;
      int waited;
      int falls_before;
      int when_acknowledged;
      int outcomes [3];
      plan_tables(300, 100, 2);
      identify_macros();
      set_ctrl(1'b0, 1'b0, 4);
      idle(8);

      // rst_n alone in mid-traffic, with a frame start in the first cycle after it
      send_frame(300);
      #2.1 next_rst_n = 1'b0;
      for (int i = 300; i < 303; i++)
        beat(1'b1, 1'b0, frame_beat(i));
      #1.3 next_rst_n = 1'b1;
      next_valid = 1'b1;
      next_frame_start = 1'b1;
      next_data = frame_beat(0);
      for (int i = 1; i < 12; i++)
        beat(1'b1, 1'b0, frame_beat(i));
      send_frame(40);
      idle(LATENCY + 2);
      if (beats_out == 0)
        fail("no output before the reset");
      check_reg(ADDR_CTRL, 32'h41);
      set_ctrl(1'b0, 1'b0, 4);
      send_frame(100);
      idle(20);

      // The core enters reset on the edge after the one that takes a tone beat, while its record
      // is still on its way to the capture buffer, so rst_n falls in the cycle before the beat.
      // The tone is lost with the reset, so nothing may be captured or updated after it.
      tones.push_back(make_tone(0, 6, 9000, 2000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 2);
      idle(8);
      fork
        begin
          send_frame(7);
          idle(2);
        end
        begin
          repeat (6) @(posedge clk);
          next_rst_n = 1'b0;
          repeat (2) @(posedge clk);
          next_rst_n = 1'b1;
        end
      join
      idle(60);
      check_reg(ADDR_CAL_COUNT, 32'h0);
      check_tone_words();
      tones.delete();

      // A request raised in the first reg_clk cycle after rst_n rises, and one held across it.
      // The held one is raised once the core is in reset, since the core still executes requests
      // in the edges between the fall and its entry.
      next_rst_n = 1'b0;
      wait (core_reset);
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = 1'b1;
      next_addr = ADDR_TONE_COUNT;
      next_wdata = 32'd17;
      repeat (20) begin
        @(negedge reg_clk);
        if (reg_ack !== 1'b0)
          fail("a request was acknowledged while the core is in reset");
      end
      #0.7 next_rst_n = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 100);
      if (reg_ack !== 1'b1)
        fail("the request held across rst_n was never acknowledged");
      next_req = 1'b0;
      void'(model_access(1'b1, ADDR_TONE_COUNT, 32'd17, timed_out));
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
      check_reg(ADDR_TONE_COUNT, 32'd17);

      @(posedge clk);
      #0.9 next_rst_n = 1'b0;
      repeat (3) @(negedge reg_clk);
      @(negedge reg_clk);
      next_rst_n = 1'b1;
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = 1'b0;
      next_addr = ADDR_ID;
      do @(negedge reg_clk); while (reg_ack !== 1'b1);
      if (reg_rdata !== ID_WORD)
        fail($sformatf("ID read in the first cycle after rst_n gave %h", reg_rdata));
      next_req = 1'b0;
      do @(negedge reg_clk); while (reg_ack !== 1'b0);

      // rst_n at many points of a read of a known word, acknowledge crossing included
      for (int delay = 0; delay < 24; delay++) begin
        @(posedge reg_clk);
        next_req = 1'b1;
        next_write = 1'b0;
        next_addr = (delay % 2) ? ADDR_ID : ADDR_TBL_DATA;
        fork
          begin
            repeat (delay + 2) @(posedge clk);
            #3.1 next_rst_n = 1'b0;
            repeat (3) @(posedge clk);
            #1.1 next_rst_n = 1'b1;
          end
          begin
            waited = 0;
            do begin
              @(negedge reg_clk);
              waited++;
            end while (reg_ack !== 1'b1 && waited < 100);
          end
        join
        if (reg_ack !== 1'b1)
          fail($sformatf("read cut by rst_n at %0d cycles was not acknowledged", delay));
        else if (reg_rdata !== ((delay % 2) ? ID_WORD : lane_table[0][0][0]))
          fail($sformatf("read cut by rst_n at %0d cycles gave %h", delay, reg_rdata));
        next_req = 1'b0;
        do @(negedge reg_clk); while (reg_ack !== 1'b0);
        repeat (4) @(posedge clk);
        // The index may have advanced before the reset or after it
        write_reg(ADDR_TBL_INDEX, 0);
      end

      // rst_n at every cycle of a read of TONE_COUNT, held long enough to tell the cases apart.
      // An acknowledge that rises while rst_n is low was raised before the reset and carries the
      // value from before it; one that rises after the reset carries the reset value.
      outcomes = '{0, 0, 0};
      for (int delay = 0; delay < 32; delay++) begin
        write_reg(ADDR_TONE_COUNT, 32'd23);
        falls_before = reset_falls;
        @(posedge reg_clk);
        next_req = 1'b1;
        next_write = 1'b0;
        next_addr = ADDR_TONE_COUNT;
        fork
          begin
            repeat (delay) @(posedge clk);
            #2.1 next_rst_n = 1'b0;
            repeat (30) @(posedge clk);
            #1.1 next_rst_n = 1'b1;
          end
          begin
            waited = 0;
            do begin
              @(negedge reg_clk);
              waited++;
            end while (reg_ack !== 1'b1 && waited < 200);
            if (rst_n === 1'b0)
              when_acknowledged = 1;
            else
              when_acknowledged = reset_falls == falls_before ? 0 : 2;
            read_data = reg_rdata;
          end
        join
        if (reg_ack !== 1'b1) begin
          fail($sformatf("read of TONE_COUNT cut by rst_n at %0d cycles was not acknowledged",
                         delay));
        end else begin
          outcomes[when_acknowledged]++;
          if (read_data !== (when_acknowledged == 2 ? 32'd0 : 32'd23))
            fail($sformatf("read of TONE_COUNT cut by rst_n at %0d cycles gave %0d (case %0d)",
                           delay, read_data, when_acknowledged));
        end
        next_req = 1'b0;
        do @(negedge reg_clk); while (reg_ack !== 1'b0);
      end
      $display("TONE_COUNT reads against rst_n: acknowledged %0d before, %0d during, %0d after",
               outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[1] == 0)
        fail("rst_n never met an acknowledge on its way to reg_ack");

      reset_sweep_lane();
      reset_sweep_row();
      reset_sweep_update();

      // reg_rst_n during a table read that MBIST holds in the core; the host drops its fields
      // at the reset and raises a write in the first cycle after it
      idle(4);
      write_reg(ADDR_MBIST_CTRL, 32'd1);
      mbist_window = 1'b1;
      locked = 1'b0;
      forget_tables();
      cal_count_known = 1'b0;
      set_window(5, 7);
      index_before = 7;
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = 1'b0;
      next_addr = ADDR_TBL_DATA;
      repeat (40) @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("a table read was acknowledged during MBIST");
      #4.0 next_reg_rst_n = 1'b0;
      next_req = 1'b0;
      next_addr = 12'($urandom);
      next_wdata = $urandom;
      next_write = 1'b1;
      repeat (2) @(negedge reg_clk);
      #2.0 next_reg_rst_n = 1'b1;
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = 1'b1;
      next_addr = ADDR_TONE_COUNT;
      next_wdata = 32'd23;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 40000);
      if (reg_ack !== 1'b1)
        fail("the write after reg_rst_n was never acknowledged");
      if (reg_rdata !== '0)
        fail($sformatf("the write after reg_rst_n returned data %h", reg_rdata));
      next_req = 1'b0;
      do @(negedge reg_clk); while (reg_ack !== 1'b0);
      void'(model_access(1'b1, ADDR_TONE_COUNT, 32'd23, timed_out));
      check_reg(ADDR_TONE_COUNT, 32'd23);
      reg_timeout = 40000;
      read_reg(ADDR_MBIST_STATUS, read_data);
      while (read_data[16] !== 1'b1 && read_data[17] === 1'b1)
        read_reg(ADDR_MBIST_STATUS, read_data);
      reg_timeout = 400;
      mbist_window = 1'b0;
      if (read_data !== 32'h0001_0000)
        fail($sformatf("MBIST_STATUS %h after the run", read_data));
      mbist_done = 1'b1;
      tbl_index = int'(index_before) + 1;
      read_reg(ADDR_TBL_INDEX, read_data);
      if (read_data !== index_before + 1)
        fail($sformatf("TBL_INDEX %0d: the read cut by reg_rst_n did not complete in the core",
                       read_data));
      tbl_index = int'(read_data);

      // reg_rst_n at random points of ordinary transfers
      for (int n = 0; n < 12; n++) begin
        @(posedge reg_clk);
        next_req = 1'b1;
        next_write = 1'b0;
        next_addr = ADDR_ID;
        repeat (1 + n % 6) @(negedge reg_clk);
        #(1.0 + n) next_reg_rst_n = 1'b0;
        next_req = 1'b0;
        repeat (2) @(negedge reg_clk);
        #1.5 next_reg_rst_n = 1'b1;
        check_reg(ADDR_ID, ID_WORD);
        check_reg(ADDR_TONE_COUNT, 32'd23);
      end

      // Beats after the MBIST run need a frame start
      plan_tables(300, 100, 2);
      identify_macros();
      set_ctrl(1'b0, 1'b0, 4);
      idle(4);
      send_frame(64);
      idle(20);
    endtask

    // Table writes against rst_n. rst_n falls at every nanosecond from a write's request to well
    // past its acknowledge and stays low for three clk cycles. The request's phase against clk
    // drifts from one point to the next, since requests start at reg_clk edges.
    localparam int SWEEP_NS = 180;

    // One TBL_DATA write with rst_n pulled low delay ns after its request rises. Returns once the
    // reset has ended, with whether the acknowledge rose with rst_n low and the time from the
    // request to the acknowledge seen.
    task automatic write_across_reset(input logic [31:0] data, input int delay,
                                      output bit in_reset, output int ack_ns);
      int waited;
      realtime request_time;
      @(posedge reg_clk);
      next_req = 1'b1;
      next_write = 1'b1;
      next_addr = ADDR_TBL_DATA;
      next_wdata = data;
      @(negedge reg_clk);
      request_time = $realtime;
      pulse_delay = delay;
      pulse_length = 6.0 * clk_half;
      pulses_asked++;
      ack_in_reset = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < reg_timeout);
      in_reset = ack_in_reset;
      ack_ns = int'($realtime - request_time);
      if (reg_ack !== 1'b1)
        fail($sformatf("write with rst_n low %0d ns after its request was not acknowledged",
                       delay));
      else if (reg_rdata !== '0)
        fail($sformatf("reg_rdata %h on the acknowledge of a write", reg_rdata));
      next_req = 1'b0;
      next_write = 1'($urandom);
      next_addr = 12'($urandom);
      next_wdata = $urandom;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < 100);
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall after the request was dropped");
      wait (pulses_done == pulses_asked);
      repeat (6) @(posedge clk);
    endtask

    task automatic read_raw(input logic [11:0] address, output logic [31:0] read_data);
      logic [31:0] model_data;
      bit known;
      bit timed_out;
      transfer(1'b0, address, '0, read_data, model_data, known, timed_out);
    endtask

    // The macro writes logged over one point: exactly the one expected
    task automatic check_log(input string what, input int delay, input int id, input int address,
                             input logic [63:0] data);
      tb_macro_pkg::write_t entry;
      bit wrong;
      wrong = tb_macro_pkg::write_log.size() != 1;
      if (!wrong) begin
        entry = tb_macro_pkg::write_log[0];
        wrong = entry.id != id || entry.address != address || entry.data !== data;
      end
      if (wrong) begin
        fail($sformatf("%s, rst_n at %0d ns: %0d macro writes, not one of %h to table %0d word %0d",
                       what, delay, tb_macro_pkg::write_log.size(), data, id, address));
        foreach (tb_macro_pkg::write_log[i])
          if (i < 4)
            $display("  write of %h to table %0d word %0d at %0t", tb_macro_pkg::write_log[i].data,
                     tb_macro_pkg::write_log[i].id, tb_macro_pkg::write_log[i].address,
                     tb_macro_pkg::write_log[i].at);
      end
      tb_macro_pkg::write_log.delete();
    endtask

    // A sweep must have met both outcomes
    task automatic sweep_summary(input string what, input int named, input int window,
                                 input int lost, input int acks_in_reset, input int ack_first,
                                 input int ack_last);
      string line;
      line = $sformatf("%s against rst_n: %0d points, %0d executed before the reset, ", what,
                       SWEEP_NS + 1, named);
      line = {line, $sformatf("%0d after it, %0d lost, %0d acknowledged with rst_n low, ", window,
                              lost, acks_in_reset)};
      line = {line, $sformatf("acknowledge seen %0d to %0d ns", ack_first, ack_last)};
      $display("%s", line);
      if (named == 0 || window == 0)
        fail($sformatf("the %s sweep did not cross the write's execution", what));
    endtask

    // Lane 1 B word 77, with lane 0 A word 0 as the reset's window
    task automatic reset_sweep_lane();
      logic [31:0] old_word;
      logic [31:0] old_window;
      logic [31:0] value;
      logic [31:0] word;
      logic [31:0] window;
      logic [31:0] index;
      bit in_reset;
      bit named;
      bit landed;
      int counts [2];
      int ack_ns;
      int ack_first;
      int ack_last;
      int acks_in_reset;
      int lost;
      counts = '{0, 0};
      lost = 0;
      ack_first = 1000;
      ack_last = 0;
      acks_in_reset = 0;
      for (int delay = 0; delay <= SWEEP_NS; delay++) begin
        old_word = random_b(1000);
        old_window = random_a();
        do
          value = $urandom;
        while (value == old_word || value == old_window);
        set_window(0, 0);
        write_reg(ADDR_TBL_DATA, old_window);
        set_window(5, 77);
        write_reg(ADDR_TBL_DATA, old_word);
        write_reg(ADDR_TBL_INDEX, 77);
        tb_macro_pkg::write_log.delete();
        tb_macro_pkg::log_armed = 1'b1;
        write_across_reset(value, delay, in_reset, ack_ns);
        tb_macro_pkg::log_armed = 1'b0;

        read_raw(ADDR_TBL_INDEX, index);
        set_window(5, 77);
        read_raw(ADDR_TBL_DATA, word);
        set_window(0, 0);
        read_raw(ADDR_TBL_DATA, window);
        named = word === value && window === old_window;
        landed = named || word === old_word && window === value;
        lost += !landed;
        if (!landed)
          fail($sformatf(
              "lane write cut by rst_n at %0d ns: word %h, window %h, old %h and %h, new %h",
              delay, word, window, old_word, old_window, value));
        else if (in_reset && !named)
          fail($sformatf("lane write acknowledged with rst_n low (at %0d ns) went to the window",
                         delay));
        else if (index !== (named ? 0 : 1))
          fail($sformatf("TBL_INDEX %0d after a write %s the reset", index,
                         named ? "before" : "after"));
        check_log("lane table write", delay, named ? 4 : 0, named ? 77 : 0, {32'd0, value});
        counts[named]++;
        acks_in_reset += in_reset;
        ack_first = ack_ns < ack_first ? ack_ns : ack_first;
        ack_last = ack_ns > ack_last ? ack_ns : ack_last;
        lane_table[1][1][77] = word;
        lane_table[0][0][0] = window;
        lane_known[1][1][77] = 1'b1;
        lane_known[0][0][0] = 1'b1;
      end
      sweep_summary("lane table write", counts[1], counts[0] - lost, lost, acks_in_reset,
                    ack_first, ack_last);
    endtask

    // The high half of reference row 5, which writes the row, with row 0 and lane 0 A word 0 known
    task automatic reset_sweep_row();
      logic [63:0] old_first;
      logic [63:0] old_row;
      logic [31:0] old_window;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] first;
      logic [63:0] row;
      logic [31:0] window;
      logic [31:0] index;
      bit in_reset;
      bit named;
      bit landed;
      int counts [2];
      int ack_ns;
      int ack_first;
      int ack_last;
      int acks_in_reset;
      int lost;
      counts = '{0, 0};
      lost = 0;
      ack_first = 1000;
      ack_last = 0;
      acks_in_reset = 0;
      for (int delay = 0; delay <= SWEEP_NS; delay++) begin
        old_first = {$urandom, $urandom};
        old_row = {$urandom, $urandom};
        old_window = random_a();
        low = $urandom;
        do
          high = $urandom;
        while (high == old_window || high == old_row[63:32]);
        set_window(0, 0);
        write_reg(ADDR_TBL_DATA, old_window);
        set_window(SELECT_REFERENCE, 0);
        write_reg(ADDR_TBL_DATA, old_first[31:0]);
        write_reg(ADDR_TBL_DATA, old_first[63:32]);
        write_reg(ADDR_TBL_INDEX, 10);
        write_reg(ADDR_TBL_DATA, old_row[31:0]);
        write_reg(ADDR_TBL_DATA, old_row[63:32]);
        write_reg(ADDR_TBL_INDEX, 10);
        write_reg(ADDR_TBL_DATA, low);
        tb_macro_pkg::write_log.delete();
        tb_macro_pkg::log_armed = 1'b1;
        write_across_reset(high, delay, in_reset, ack_ns);
        tb_macro_pkg::log_armed = 1'b0;

        read_raw(ADDR_TBL_INDEX, index);
        set_window(SELECT_REFERENCE, 0);
        read_raw(ADDR_TBL_DATA, first[31:0]);
        read_raw(ADDR_TBL_DATA, first[63:32]);
        write_reg(ADDR_TBL_INDEX, 10);
        read_raw(ADDR_TBL_DATA, row[31:0]);
        read_raw(ADDR_TBL_DATA, row[63:32]);
        set_window(0, 0);
        read_raw(ADDR_TBL_DATA, window);
        named = row === {high, low} && window === old_window;
        landed = first === old_first && (named || row === old_row && window === high);
        lost += !landed;
        if (first !== old_first)
          fail($sformatf("reference row 0 %h after a write to row 5 cut by rst_n, expected %h",
                         first, old_first));
        else if (!landed)
          fail($sformatf(
              "row write cut by rst_n at %0d ns: row %h, window %h, old %h and %h, new %h",
              delay, row, window, old_row, old_window, {high, low}));
        else if (in_reset && !named)
          fail($sformatf("row write acknowledged with rst_n low (at %0d ns) went to the window",
                         delay));
        else if (index !== (named ? 0 : 1))
          fail($sformatf("TBL_INDEX %0d after a row write %s the reset", index,
                         named ? "before" : "after"));
        check_log("row write", delay, named ? 12 : 0, named ? 5 : 0,
                  named ? {high, low} : {32'd0, high});
        counts[named]++;
        acks_in_reset += in_reset;
        ack_first = ack_ns < ack_first ? ack_ns : ack_first;
        ack_last = ack_ns > ack_last ? ack_ns : ack_last;
        wide_table[0][0] = first;
        wide_table[0][5] = row;
        wide_known[0][0] = 1'b1;
        wide_known[0][5] = 1'b1;
        lane_table[0][0][0] = window;
        lane_known[0][0][0] = 1'b1;
      end
      sweep_summary("reference row write", counts[1], counts[0] - lost, lost, acks_in_reset,
                    ack_first, ack_last);
    endtask

    // rst_n across one calibration update. A tone at lane 2 index 9, with calibration on, meets a
    // reset of three cycles whose fall moves one cycle at a time from the cycle before the tone
    // beat to past the engine's writes, at a phase that turns within the cycle. The first pass,
    // without a reset, gives the words that the update writes and the macro writes it makes. After
    // each reset the A word of the tone lane and the B word of its partner must each hold the old
    // value or the new one, every macro write must be one of the first pass's, and CAL_COUNT must
    // read 0.
    localparam int UPDATE_LANE = 2;
    localparam int UPDATE_INDEX = 9;

    task automatic arm_update(input logic [31:0] old_a, input logic [31:0] old_b);
      set_window(4 * UPDATE_LANE, UPDATE_INDEX);
      write_reg(ADDR_TBL_DATA, old_a);
      set_window(4 * (UPDATE_LANE ^ 1) + 1, UPDATE_INDEX);
      write_reg(ADDR_TBL_DATA, old_b);
      write_reg(ADDR_TONE_COUNT, 32'd1);
      set_ctrl(1'b0, 1'b1, 2);
      idle(4);
    endtask

    // One tone frame, with rst_n pulled low delay ns after the edge that comes one cycle before the
    // tone beat is sampled (none for a negative delay). Returns the time of that edge.
    task automatic update_frame(input real delay, output realtime start);
      tb_macro_pkg::write_log.delete();
      tb_macro_pkg::log_armed = 1'b1;
      fork
        begin
          send_frame(UPDATE_INDEX + 1);
          idle(90);
        end
        begin
          repeat (UPDATE_INDEX + 1) @(posedge clk);
          start = $realtime;
          if (delay >= 0.0) begin
            pulse_delay = delay;
            pulse_length = 6.0 * clk_half;
            pulses_asked++;
            wait (pulses_done == pulses_asked);
          end
        end
      join
      tb_macro_pkg::log_armed = 1'b0;
    endtask

    task automatic read_update(output logic [31:0] a, output logic [31:0] b,
                               output logic [31:0] count);
      read_raw(ADDR_CAL_COUNT, count);
      set_window(4 * UPDATE_LANE, UPDATE_INDEX);
      read_raw(ADDR_TBL_DATA, a);
      set_window(4 * (UPDATE_LANE ^ 1) + 1, UPDATE_INDEX);
      read_raw(ADDR_TBL_DATA, b);
    endtask

    task automatic reset_sweep_update();
      tb_macro_pkg::write_t reference [$];
      logic [31:0] old_a;
      logic [31:0] old_b;
      logic [31:0] new_a;
      logic [31:0] new_b;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] count;
      realtime start;
      realtime last_write;
      int points;
      int counts [3];
      int found;
      bit used [$];
      string line;

      tones.delete();
      tones.push_back(make_tone(UPDATE_LANE, UPDATE_INDEX, 9000, 2000));
      write_tones();
      old_a = random_a();
      old_b = random_b(300);

      // Reference pass from a fresh reset, so that it starts as every point does: dither register
      // at 1 and the capture buffer at row 0
      next_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      next_rst_n = 1'b1;
      repeat (6) @(posedge clk);
      arm_update(old_a, old_b);
      update_frame(-1.0, start);
      reference = tb_macro_pkg::write_log;
      check_cal_count();
      check_tone_words();
      new_a = lane_table[UPDATE_LANE][0][UPDATE_INDEX];
      new_b = lane_table[UPDATE_LANE ^ 1][1][UPDATE_INDEX];
      last_write = start;
      foreach (reference[i])
        if (reference[i].at > last_write)
          last_write = reference[i].at;
      points = int'((last_write - start) / (2.0 * clk_half)) + 6;
      if (new_a === old_a || new_b === old_b)
        fail("bench: the update leaves its A or B word as it was");
      if (reference.size() == 0)
        fail("bench: the update wrote no macro word");

      // Sweep
      counts = '{0, 0, 0};
      for (int step = 0; step < points; step++) begin
        arm_update(old_a, old_b);
        update_frame((real'(step) + 0.1 + 0.2 * real'(step % 5)) * 2.0 * clk_half, start);
        read_update(a, b, count);
        if (count !== '0)
          fail($sformatf("CAL_COUNT %0d after an update cut by rst_n at %0d cycles", count, step));
        if ((a !== old_a && a !== new_a) || (b !== old_b && b !== new_b))
          fail($sformatf(
              "update cut by rst_n at %0d cycles: A %h and B %h, old %h and %h, new %h and %h",
              step, a, b, old_a, old_b, new_a, new_b));
        else
          counts[int'(a === new_a) + int'(b === new_b)]++;

        // Every macro write is one of the reference pass's, each at most once
        used = '{};
        foreach (reference[i])
          used.push_back(1'b0);
        foreach (tb_macro_pkg::write_log[i]) begin
          found = -1;
          foreach (reference[r])
            if (!used[r] && reference[r].id == tb_macro_pkg::write_log[i].id
                && reference[r].address == tb_macro_pkg::write_log[i].address
                && reference[r].data === tb_macro_pkg::write_log[i].data)
              found = r;
          if (found < 0) begin
            fail($sformatf("update cut by rst_n at %0d cycles: write of %h to table %0d word %0d",
                           step, tb_macro_pkg::write_log[i].data, tb_macro_pkg::write_log[i].id,
                           tb_macro_pkg::write_log[i].address));
          end else begin
            used[found] = 1'b1;
          end
        end
        lane_table[UPDATE_LANE][0][UPDATE_INDEX] = a;
        lane_table[UPDATE_LANE ^ 1][1][UPDATE_INDEX] = b;
      end

      // The capture rows that the record may have reached
      for (int row = 0; row < 2; row++) begin
        wide_known[1][row] = 1'b0;
        wide_known[2][row] = 1'b0;
      end
      tones.delete();
      line = $sformatf("update against rst_n: %0d points, %0d kept the old words, ", points,
                       counts[0]);
      line = {line, $sformatf("%0d took the new ones, %0d mixed A and B", counts[2], counts[1])};
      $display("%s", line);
      if (counts[0] == 0 || counts[2] == 0)
        fail("the update sweep did not cross the engine's writes");
    endtask

    // MBIST with tones pending and table writes queued
    task automatic run_mbist();
      longint mbist_cycles;
      longint start;
      logic [31:0] read_data;
      int runs_before [15];
      plan_tables(300, 100, 2);
      identify_macros();
      for (int j = 0; j < 64; j++)
        tones.push_back(make_tone(j == 0 ? 3 : j % 4, j, 9000, 2000));
      write_tones();
      set_ctrl(1'b0, 1'b1, 3);
      idle(8);
      send_frame(80);
      idle(LATENCY + 2);

      // The engine still has most of the 64 tones to do when the start executes; beats and a
      // frame start during the run must be dropped
      fork
        mbist_run('0, mbist_cycles);
        begin
          wait (mbist_window);
          send_stream(200);
          beat(1'b1, 1'b1, frame_beat(0));
          send_stream(300);
          idle(1);
        end
      join
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
      if (mbist_cycles > MBIST_IN_FLIGHT_LIMIT)
        fail($sformatf("MBIST took %0d cycles", mbist_cycles));

      // Beats after the run are dropped until a frame start
      send_stream(30);
      idle(LATENCY + 2);
      if (beats_out != 80)
        fail($sformatf("%0d beats came out, expected the 80 before the run", beats_out));

      // A second start during a run is ignored, and a table write waits for the end
      write_reg(ADDR_MBIST_CTRL, 32'd1);
      start = cycle;
      mbist_window = 1'b1;
      locked = 1'b0;
      forget_tables();
      repeat (2000) @(posedge clk);
      write_reg(ADDR_MBIST_CTRL, 32'd1);
      read_reg(ADDR_STATUS, read_data);
      if (read_data[3] !== 1'b1 || read_data[0] !== 1'b0 || read_data[2] !== 1'b0)
        fail($sformatf("STATUS %h during MBIST", read_data));
      reg_timeout = 40000;
      set_window(4, 33);
      write_reg(ADDR_TBL_DATA, 32'h1234_5678);
      reg_timeout = 400;
      read_reg(ADDR_MBIST_STATUS, read_data);
      mbist_window = 1'b0;
      if (read_data !== 32'h0001_0000)
        fail($sformatf("MBIST_STATUS %h after the run", read_data));
      if (cycle - start > 12000)
        fail($sformatf("the second start seems to have restarted the run (%0d cycles)",
                       cycle - start));
      mbist_done = 1'b1;
      check_lane_words(1, 0, 33, 1);

      // rst_n in the middle of a run ends it, and MBIST_STATUS returns to 0. The macros see
      // BIST_EN fall with an operation under way, which only a reset may do. After a second
      // reset, a start written as the first access runs in full on every macro.
      write_reg(ADDR_MBIST_CTRL, 32'd1);
      mbist_window = 1'b1;
      repeat (3000) @(posedge clk);
      tb_macro_pkg::abort_allowed = 1'b1;
      #2.1 next_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      next_rst_n = 1'b1;
      check_reg(ADDR_MBIST_STATUS, 32'h0);
      check_reg(ADDR_STATUS, 32'h0);
      tb_macro_pkg::abort_allowed = 1'b0;
      for (int id = 0; id < 15; id++)
        runs_before[id] = tb_macro_pkg::march_runs[id];
      next_rst_n = 1'b0;
      repeat (3) @(posedge clk);
      next_rst_n = 1'b1;
      mbist_run('0, mbist_cycles);
      for (int id = 0; id < 15; id++)
        if (tb_macro_pkg::march_runs[id] != runs_before[id] + 1)
          fail($sformatf("table %0d saw %0d complete March runs in one MBIST run", id,
                         tb_macro_pkg::march_runs[id] - runs_before[id]));

      // The block works again after a reset and a reload of the tables. Lane 2's A table is
      // loaded in full through the register port and read back, and a frame reads every word.
      tones.delete();
      start_up();
      plan_tables(300, 100, 2);
      tb_macro_pkg::preload_enable[6] = 1'b0;
      identify_macros();
      set_window(8, 0);
      for (int i = 0; i < FRAME_BEATS; i++)
        write_reg(ADDR_TBL_DATA, random_a());
      check_reg(ADDR_TBL_INDEX, 32'd0);
      check_lane_words(2, 0, 0, FRAME_BEATS);
      set_ctrl(1'b0, 1'b0, 3);
      idle(8);
      send_frame(FRAME_BEATS);
      idle(20);
    endtask

    // A stuck cell in each macro in turn, then a stuck read-data bit of port A in every macro and
    // of port B in every lane macro, which only that port's reads can see
    task automatic run_mbist_faults();
      longint mbist_cycles;
      identify_macros();
      for (int id = 0; id < 15; id++) begin
        tb_macro_pkg::clear_faults();
        arm_fault(id, tb_macro_pkg::CELL);
        mbist_run(15'(1 << id), mbist_cycles);
        $display("stuck-at-%0d at word %0d bit %0d of table %0d: MBIST fail bits %h",
                 tb_macro_pkg::fault_value[id], tb_macro_pkg::fault_address[id],
                 tb_macro_pkg::fault_bit[id], id, mbist_fail);
      end
      tb_macro_pkg::clear_faults();
      for (int id = 0; id < 15; id++)
        arm_fault(id, tb_macro_pkg::PORT_A_OUTPUT);
      mbist_run(15'h7FFF, mbist_cycles);
      tb_macro_pkg::clear_faults();
      for (int id = 0; id < 12; id++)
        arm_fault(id, tb_macro_pkg::PORT_B_OUTPUT);
      mbist_run(15'h0FFF, mbist_cycles);
      if (FRAME_POINTS == 4096)
        port_faults();
      tb_macro_pkg::clear_faults();
      mbist_run('0, mbist_cycles);
      mbist_timed_run();
    endtask

    // At 4,096 points the March runs both ports of a lane macro at once, so the faults of each
    // port are planted alone: a stuck read-data bit, a stuck address bit and a write coupled into
    // the word beside, on each port of one macro of every table kind, one fault a run
    task automatic port_faults();
      longint mbist_cycles;
      int id;
      tb_macro_pkg::fault_t kinds [6] = '{
          tb_macro_pkg::PORT_A_OUTPUT, tb_macro_pkg::PORT_B_OUTPUT,
          tb_macro_pkg::PORT_A_ADDRESS, tb_macro_pkg::PORT_B_ADDRESS,
          tb_macro_pkg::PORT_A_COUPLING, tb_macro_pkg::PORT_B_COUPLING};
      string names [6] = '{"port A read bit", "port B read bit", "port A address bit",
                           "port B address bit", "port A write coupling", "port B write coupling"};
      for (int t = 0; t < 3; t++)
        for (int k = 0; k < 6; k++) begin
          id = 3 * ((t + k) % 4) + t;
          tb_macro_pkg::clear_faults();
          arm_fault(id, kinds[k]);
          mbist_run(15'(1 << id), mbist_cycles);
          $display("%s at %0d, word %0d bit %0d neighbour %0d of table %0d: MBIST fail bits %h",
                   names[k], tb_macro_pkg::fault_value[id], tb_macro_pkg::fault_address[id],
                   tb_macro_pkg::fault_bit[id], tb_macro_pkg::fault_neighbour[id], id, mbist_fail);
        end
    endtask

    // With the engine idle, done and the first beat after the run come a fixed number of cycles
    // after the start write
    task automatic mbist_timed_run();
      longint mbist_cycles;
      bit offering;
      idle(LATENCY + 2);
      gap_watch = 1'b1;
      gaps = 0;
      gap_length = -1;
      last_valid = -1;
      offering = 1'b1;
      fork
        begin
          mbist_run('0, mbist_cycles);
          repeat (4) @(posedge clk);
          offering = 1'b0;
        end
        while (offering)
          beat(1'b1, 1'b1, {$urandom, $urandom, $urandom, $urandom});
      join
      idle(LATENCY + 2);
      gap_watch = 1'b0;
      locked = 1'b1;
      beat_index = 0;
      // Frame starts in consecutive beats are slips
      frame_error = 1'b1;
      $display("MBIST run of %0d cycles from the start write to the first beat taken",
               gap_length + 1);
      if (gaps != 1 || gap_length + 1 != MBIST_RUN_CYCLES)
        fail($sformatf("%0d gaps in out_valid, the last of %0d cycles; expected one of %0d", gaps,
                       gap_length, MBIST_RUN_CYCLES - 1));
    endtask

    // A coupled write's aggressor word has a neighbour on either side, and a stuck address bit
    // is one of the lane macro's index bits
    function automatic void arm_fault(input int id, input tb_macro_pkg::fault_t kind);
      tb_macro_pkg::fault_kind[id] = kind;
      tb_macro_pkg::fault_address[id] = int'($urandom % (id < 12 ? FRAME_BEATS : 64));
      tb_macro_pkg::fault_bit[id] = int'($urandom % (id < 12 ? 32 : 64));
      tb_macro_pkg::fault_value[id] = 1'($urandom);
      tb_macro_pkg::fault_neighbour[id] = 0;
      if (kind == tb_macro_pkg::PORT_A_ADDRESS || kind == tb_macro_pkg::PORT_B_ADDRESS)
        tb_macro_pkg::fault_bit[id] = int'($urandom % INDEX_BITS);
      if (kind == tb_macro_pkg::PORT_A_COUPLING || kind == tb_macro_pkg::PORT_B_COUPLING) begin
        tb_macro_pkg::fault_address[id] = 1 + int'($urandom % (FRAME_BEATS - 2));
        tb_macro_pkg::fault_neighbour[id] = $urandom % 2 ? 1 : -1;
      end
    endfunction

    // Frame errors, tone list errors and register reset values
    task automatic run_frame_errors();
      logic [31:0] read_data;
      logic [11:0] unlisted [6] = '{12'h007, 12'h00B, 12'h010, 12'h0FF, 12'h800, 12'hFFF};

      // Reset values
      check_reg(ADDR_ID, ID_WORD);
      check_reg(ADDR_ID, FRAME_POINTS == 4096 ? 32'h4934_030E : 32'h4951_020E);
      check_reg(ADDR_CTRL, 32'h41);
      check_reg(ADDR_STATUS, 32'h0);
      check_reg(ADDR_TONE_COUNT, 32'h0);
      check_reg(ADDR_CAL_COUNT, 32'h0);
      check_reg(ADDR_MBIST_CTRL, 32'h0);
      check_reg(ADDR_MBIST_STATUS, 32'h0);
      check_reg(ADDR_TBL_SELECT, 32'h0);
      check_reg(ADDR_TBL_INDEX, 32'h0);

      // Reads of MBIST_CTRL with every write data line high, and a write of 0, start no run
      junk_ones = 1'b1;
      check_reg(ADDR_MBIST_CTRL, 32'h0);
      check_reg(ADDR_MBIST_CTRL, 32'h0);
      junk_ones = 1'b0;
      write_reg(ADDR_MBIST_CTRL, 32'hFFFF_FFFE);
      check_reg(ADDR_STATUS, 32'h0);
      check_reg(ADDR_MBIST_STATUS, 32'h0);
      foreach (unlisted[i]) begin
        write_reg(unlisted[i], 32'hFFFF_FFFF);
        check_reg(unlisted[i], 32'h0);
      end
      write_reg(ADDR_ID, 32'h0);
      read_reg(ADDR_ID, read_data);
      write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
      check_reg(ADDR_CTRL, 32'hF3);
      write_reg(ADDR_TONE_COUNT, 32'd100);
      check_reg(ADDR_TONE_COUNT, 32'd64);
      write_reg(ADDR_TONE_COUNT, 32'd0);
      write_reg(ADDR_CAL_COUNT, 32'hFFFF);
      check_reg(ADDR_CAL_COUNT, 32'h0);
      write_reg(ADDR_TBL_SELECT, 32'hFFFF_FFF7);
      check_reg(ADDR_TBL_SELECT, 32'h7);
      write_reg(ADDR_TBL_INDEX, 32'hFFFF_FE7E);
      check_reg(ADDR_TBL_INDEX, 32'h7E);
      write_reg(ADDR_TBL_INDEX, FRAME_POINTS == 4096 ? 32'h3C3 : 32'h1C3);
      check_reg(ADDR_TBL_INDEX, 32'h43);
      set_window(2, FRAME_BEATS - 212);
      check_reg(ADDR_TBL_INDEX, FRAME_BEATS - 212);
      write_reg(ADDR_TBL_SELECT, SELECT_CAPTURE0);
      check_reg(ADDR_TBL_INDEX, 32'd44);
      write_reg(ADDR_CTRL, 32'h41);

      // Window of no table, and index wraps
      set_window(15, FRAME_BEATS - 1);
      write_reg(ADDR_TBL_DATA, 32'hDEAD_BEEF);
      check_reg(ADDR_TBL_INDEX, 32'h0);
      set_window(15, FRAME_BEATS - 1);
      read_reg(ADDR_TBL_DATA, read_data);
      check_reg(ADDR_TBL_INDEX, 32'h0);
      set_window(SELECT_CAPTURE1, 127);
      write_reg(ADDR_TBL_DATA, 32'h5A5A_0001);
      check_reg(ADDR_TBL_INDEX, 32'h0);

      // A low half goes to the row that the next high half names
      set_window(SELECT_REFERENCE, 10);
      write_reg(ADDR_TBL_DATA, 32'h0000_0123);
      write_reg(ADDR_TBL_INDEX, 21);
      write_reg(ADDR_TBL_DATA, 32'h7654_3210);
      set_window(SELECT_REFERENCE, 20);
      read_reg(ADDR_TBL_DATA, read_data);
      read_reg(ADDR_TBL_DATA, read_data);
      set_window(SELECT_REFERENCE, 127);
      write_reg(ADDR_TBL_DATA, 32'h0000_0456);
      check_reg(ADDR_TBL_INDEX, 32'h0);

      plan_tables(2047, 16383, 4);
      identify_macros();
      amplitude = 32767;

      // Bypass: x unchanged, whatever the tables
      idle(8);
      send_frame(FRAME_BEATS);
      idle(LATENCY + 2);

      // Short frames, long frames, frame starts without valid, gaps; full-scale data saturates
      set_ctrl(1'b0, 1'b0, 4);
      idle(4);
      send_frame(100);
      send_frame(3);
      send_frame(1);
      send_frame(FRAME_BEATS + 188);
      send_frame(300, 70);
      idle(3);
      for (int i = 0; i < 40; i++)
        beat(1'b0, 1'b1, frame_beat(0));
      send_frame(200, 50);
      idle(LATENCY + 2);
      check_reg(ADDR_STATUS, 32'h11);

      // Unsorted and duplicate entries, tones at bin 0 and the Nyquist bin, a skipped entry
      amplitude = 8000;
      tones.delete();
      tones.push_back(make_tone(2, 0, 9000, 2000));
      tones[0].bin = 0;
      tones.push_back(make_tone(2, 0, 9000, 2000));
      tones[1].bin = NYQUIST_BIN;
      tones.push_back(make_tone(2, 5, 9000, 2000));
      tones.push_back(make_tone(2, 5, 9000, 2000));
      tones.push_back(make_tone(1, 3, 9000, 2000));
      tones.push_back(make_tone(3, 9, 9000, 2000));
      tones.push_back(make_tone(0, 9, 9000, 2000));
      tones.push_back(make_tone(0, 12, 9000, 2000));
      tones.push_back(make_tone(3, 1, 9000, 2000));
      tones.push_back(make_tone(1, 300, 9000, 2000));
      tones.push_back(make_tone(2, FRAME_BEATS - 1, 9000, 2000));
      plan_tables(300, 100, 2);
      identify_macros();
      write_tones();
      set_ctrl(1'b0, 1'b1, 2);
      idle(4);
      send_frames(3);
      idle(600);
      check_reg(ADDR_STATUS, 32'h13);
      check_cal_count();
      if (tone_beats != 3 * 5)
        fail($sformatf("bench: %0d tone beats, expected 15", tone_beats));
      tones.delete(0);
      tones.delete(0);
      check_tone_words();

      // test_mode outside shift: the read-data capture flops load 0, so with bypass off every
      // corrected bin is 0, and the table port reads 0. Word 14 of every lane table and row 7 of
      // every 64x64 table are all ones first, so that each capture flop has a 1 to hold back.
      set_ctrl(1'b0, 1'b0, 2);
      for (int select = 0; select < 15; select++) begin
        set_window(select, 14);
        write_reg(ADDR_TBL_DATA, '1);
        if (select % 4 == 3)
          write_reg(ADDR_TBL_DATA, '1);
      end
      // In test_mode the resets come straight from the pin, so the macros' pin check is off
      tb_macro_pkg::pin_check = 1'b0;
      next_test_mode = 1'b1;
      sram_forced = 1'b1;
      idle(4);
      send_frame(64);
      idle(LATENCY + 2);
      for (int select = 0; select < 15; select++) begin
        set_window(select, 14);
        read_reg(ADDR_TBL_DATA, read_data);
        read_reg(ADDR_TBL_DATA, read_data);
      end
      next_test_mode = 1'b0;
      sram_forced = 1'b0;
      idle(4);
      tb_macro_pkg::pin_check = !routed_delays;

      // Counts below the list, whose entries past the count must not match, with bypass on and
      // calibration running. Entries 0 to 2 sit in the matcher's own flops, so counts of 0 and 2
      // leave decoded entries unused.
      set_ctrl(1'b1, 1'b1, 2);
      for (int n = 0; n < 3; n++) begin
        write_reg(ADDR_TONE_COUNT, 2 * n);
        idle(8);
        send_frames(1 + n / 2);
        idle(8);
      end
      idle(600);
      check_cal_count();
      check_tone_words();
    endtask

    // Frame slips and STATUS.frame_error, with the lanes in bypass so that no table is needed

    // Beats first to first + count - 1 of a frame, the first with a frame start if asked
    task automatic send_beats(input int first, input int count, input bit frame_start);
      for (int i = 0; i < count; i++)
        beat(1'b1, frame_start && i == 0, frame_beat((first + i) % FRAME_BEATS));
    endtask

    // STATUS with locked set, then the frame error cleared
    task automatic check_frame_error(input bit expected);
      idle(2);
      check_reg(ADDR_STATUS, {27'd0, expected, 4'h1});
      write_reg(ADDR_STATUS, 32'h10);
    endtask

    // A reg_clk rising edge between 2.5 and 3.0 ns after a clk rising edge. A request raised
    // from such an edge is executed the same number of clk cycles later every time.
    task automatic align_request();
      int waited;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (($realtime - clk_rise < 2.5 || $realtime - clk_rise > 3.0) && waited < 1000);
      if (waited >= 1000)
        fail("bench: no reg_clk edge at the wanted distance from clk");
    endtask

    // One STATUS access from an aligned edge, a write of the frame error's clear bit or a read,
    // while the only valid beat is a frame start slip in the given clk cycle after that edge.
    // Every other cycle carries a frame start without in_valid.
    task automatic slip_trial(input bit write, input int slip_cycle, output logic [31:0] read_data);
      logic [31:0] model_data;
      bit known;
      bit timed_out;
      repeat (8) @(posedge reg_clk);
      align_request();
      fork
        transfer(write, ADDR_STATUS, 32'h10, read_data, model_data, known, timed_out);
        for (int c = 0; c < 24; c++)
          beat(c == slip_cycle, 1'b1, frame_beat(0));
      join
      idle(2);
    endtask

    task automatic run_frame_slips();
      logic [31:0] read_data;
      longint mbist_cycles;
      bit seen [16];
      int executed;
      logic [11:0] others [5] = '{ADDR_ID, ADDR_MBIST_CTRL, 12'h007, 12'h802, 12'h012};
      tones.delete();
      amplitude = 8000;
      start_up();
      check_reg(ADDR_ID, FRAME_POINTS == 4096 ? 32'h4934_030E : 32'h4951_020E);
      check_reg(ADDR_STATUS, 32'h0);

      // The first frame after reset: beats before its start are dropped, wrap included
      idle(4);
      send_beats(0, FRAME_BEATS + 88, 1'b0);
      idle(2);
      check_reg(ADDR_STATUS, 32'h0);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b0);

      // Frames of exactly one frame's beats, gapped or not, and frame starts without in_valid
      send_beats(0, 200, 1'b1);
      for (int i = 0; i < 8; i++)
        beat(1'b0, 1'b1, frame_beat(0));
      send_beats(200, FRAME_BEATS - 200, 1'b0);
      send_frame(FRAME_BEATS, 70);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b0);

      // Short frames: one beat short, and a single beat
      send_frame(FRAME_BEATS - 1);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b1);
      send_frame(1);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b1);

      // A long frame is flagged at its first beat past the frame, and the next frame start is a
      // slip too
      send_frame(FRAME_BEATS + 1);
      check_frame_error(1'b1);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b1);

      // A missed frame start, after which the frames line up again
      send_frame(FRAME_BEATS);
      send_beats(0, FRAME_BEATS, 1'b0);
      check_frame_error(1'b1);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b0);

      // Only a write of 1 to bit 4 of STATUS clears it, not one to another address, 0x802 and 0x012
      // among them
      send_frame(100);
      send_frame(FRAME_BEATS);
      idle(2);
      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
      check_reg(ADDR_STATUS, 32'h11);
      write_reg(ADDR_STATUS, 32'h0);
      check_reg(ADDR_STATUS, 32'h11);
      foreach (others[i])
        write_reg(others[i], 32'hFFFF_FFFE);
      write_reg(ADDR_TONE_COUNT, 32'h10);
      write_reg(ADDR_TBL_INDEX, 32'h10);
      check_reg(ADDR_STATUS, 32'h11);
      write_reg(ADDR_TONE_COUNT, 32'h0);
      write_reg(ADDR_STATUS, 32'h10);
      check_reg(ADDR_STATUS, 32'h1);

      // A slip in the cycle in which the clearing write executes leaves the bit set. Reads
      // first find that cycle: a read sees a slip of the cycles before its own, and none later.
      send_frame(5);
      idle(2);
      for (int d = 0; d < 16; d++) begin
        slip_trial(1'b0, d, read_data);
        seen[d] = read_data[4];
        write_reg(ADDR_STATUS, 32'h10);
      end
      executed = 0;
      while (executed < 16 && seen[executed])
        executed++;
      for (int d = executed; d < 16; d++)
        if (seen[d])
          fail($sformatf("a read saw the slip of cycle %0d but not the one of cycle %0d", d,
                         executed));
      if (executed == 0 || executed == 16)
        fail($sformatf("no read executed between cycles 0 and 15 (%0d)", executed));
      $display("STATUS access executes in cycle %0d after the aligned reg_clk edge", executed);
      for (int d = 0; d < 16; d++) begin
        slip_trial(1'b1, d, read_data);
        frame_error = d >= executed;
        check_reg(ADDR_STATUS, {27'd0, d >= executed, 4'h1});
        write_reg(ADDR_STATUS, 32'h10);
      end

      // rst_n alone in mid-frame, with beats going on through it and a STATUS read raised in
      // the first reg_clk cycle after it. The first frame start afterwards is no slip.
      send_frame(FRAME_BEATS);
      send_frame(300);
      idle(2);
      check_reg(ADDR_STATUS, 32'h11);
      fork
        send_beats(300, 60, 1'b0);
        begin
          repeat (10) @(posedge clk);
          #2.1 next_rst_n = 1'b0;
          repeat (4) @(posedge clk);
          @(negedge reg_clk);
          next_rst_n = 1'b1;
          check_reg(ADDR_STATUS, 32'h0);
        end
      join
      send_beats(360, 200, 1'b0);
      idle(2);
      check_reg(ADDR_STATUS, 32'h0);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b0);

      // reg_rst_n alone in mid-frame, with the bit set and then clear, the first access after it
      // a read, then the clearing write
      send_frame(FRAME_BEATS - 1);
      send_frame(FRAME_BEATS);
      for (int n = 0; n < 3; n++) begin
        fork
          begin
            send_frame(FRAME_BEATS);
            idle(2);
          end
          begin
            repeat (100) @(posedge clk);
            @(negedge reg_clk);
            #4.0 next_reg_rst_n = 1'b0;
            repeat (2) @(negedge reg_clk);
            #2.0 next_reg_rst_n = 1'b1;
            if (n == 1)
              write_reg(ADDR_STATUS, 32'h10);
            else
              check_reg(ADDR_STATUS, n == 0 ? 32'h11 : 32'h1);
          end
        join
      end
      check_reg(ADDR_STATUS, 32'h1);

      // An MBIST run leaves a set bit as it is. Beats during the run are dropped, and so are
      // those after it until the next frame start, which is no slip.
      send_frame(300);
      send_frame(40);
      idle(2);
      check_reg(ADDR_STATUS, 32'h11);
      fork
        mbist_run('0, mbist_cycles);
        begin
          wait (mbist_window);
          send_stream(200);
          beat(1'b1, 1'b1, frame_beat(0));
          send_stream(600);
          idle(1);
        end
      join
      check_reg(ADDR_STATUS, 32'h10);
      write_reg(ADDR_STATUS, 32'h10);
      check_reg(ADDR_STATUS, 32'h0);
      send_stream(30);
      idle(2);
      check_reg(ADDR_STATUS, 32'h0);
      send_frame(FRAME_BEATS);
      check_frame_error(1'b0);
    endtask

    // Records of one word closer together than an engine round: frames of a few beats with one
    // tone at beat 4, the second frame's bins zero, so that its update changes nothing. The engine
    // takes the records in order, so the first frame's update must be in the word afterwards.
    task automatic run_same_word();
      logic [31:0] read_data;
      logic [31:0] expected_word;
      int lost;
      int words;
      plan_tables(300, 100, 0);
      identify_macros();
      tones.push_back(make_tone(2, 4, 9000, 2000));
      write_tones();
      set_ctrl(1'b1, 1'b1, 1);
      idle(8);
      lost = 0;
      words = 0;
      for (int length = 5; length < 16; length++) begin
        tones[0].x = random_bin(9000);
        tones[0].x_image = random_bin(2000);
        send_frame(length);
        tones[0].x = '0;
        tones[0].x_image = '0;
        send_frame(length);
        idle(80);
        for (int t = 0; t < 2; t++) begin
          expected_word = lane_table[2 + t][t][4];
          lane_known[2 + t][t][4] = 1'b0;
          check_word(2 + t, t, 4, read_data);
          if (read_data !== expected_word) begin
            fail($sformatf("%0d-beat frames: %s word %h after the second record, expected %h",
                           length, t ? "B" : "A", read_data, expected_word));
            lost++;
          end
          lane_table[2 + t][t][4] = read_data;
          lane_known[2 + t][t][4] = 1'b1;
          words++;
        end
      end
      $display("same word in consecutive records: %0d of %0d words lost their first update", lost,
               words);
      rewritten_row();
    endtask

    // Entries 0 to 2 of the reference list, with row 0 written again after rows 1 and 2. The
    // rewrite moves tone 0 to beat 4 and must leave entry 2 as it was, whose tone in beat 7 is
    // then still updated.
    task automatic rewritten_row();
      int tone_beats_before;
      set_ctrl(1'b0, 1'b0, 1);
      tones.delete();
      for (int n = 0; n < 3; n++)
        tones.push_back(make_tone(2 * (n % 2), 5 + n, 9000, 2000));
      write_tones();
      tones[0] = make_tone(0, 4, 9000, 2000);
      set_window(SELECT_REFERENCE, 0);
      write_reg(ADDR_TBL_DATA, tones[0].bin);
      write_reg(ADDR_TBL_DATA, tones[0].t);
      set_ctrl(1'b0, 1'b1, 1);
      idle(8);
      tone_beats_before = tone_beats;
      send_frame(16);
      idle(80);
      check_cal_count();
      check_tone_words();
      if (tone_beats - tone_beats_before != 3)
        fail($sformatf("bench: %0d tone beats after the rewrite, expected 3",
                       tone_beats - tone_beats_before));
    endtask

    task automatic check_word(input int lane, input int t, input int index,
                              output logic [31:0] read_data);
      set_window(4 * lane + t, index);
      read_reg(ADDR_TBL_DATA, read_data);
    endtask

    // Vectors from the Python model: tables and reference list before the beats, the output of
    // every beat, settings, and the tables and capture buffer after the last beat
    localparam int TABLE_WORDS = 12 * FRAME_BEATS;

    logic [31:0] vector_tables [0:TABLE_WORDS-1];
    logic [63:0] vector_reference [0:63];
    logic [129:0] vector_beats [0:8*FRAME_BEATS-1];
    logic [129:0] vector_outputs [0:8*FRAME_BEATS-1];
    logic [31:0] vector_settings [0:4];
    logic [31:0] vector_tables_final [0:TABLE_WORDS-1];
    logic [63:0] vector_capture [0:127];

    task automatic read_vectors(output bit complete);
      $readmemh({vector_folder, "/vectors_tables.hex"}, vector_tables);
      $readmemh({vector_folder, "/vectors_reference.hex"}, vector_reference);
      $readmemh({vector_folder, "/vectors_beats.hex"}, vector_beats);
      $readmemh({vector_folder, "/vectors_outputs.hex"}, vector_outputs);
      $readmemh({vector_folder, "/vectors_settings.hex"}, vector_settings);
      $readmemh({vector_folder, "/vectors_tables_final.hex"}, vector_tables_final);
      $readmemh({vector_folder, "/vectors_capture.hex"}, vector_capture);
      complete = vector_settings[4] !== 'x && vector_tables[TABLE_WORDS-1] !== 'x
                 && vector_tables_final[TABLE_WORDS-1] !== 'x && vector_capture[127] !== 'x;
      if (!complete)
        fail("vector files missing or short");
    endtask

    // Reference list, count and CTRL through the register port, then every beat against the
    // vector file and the bench model
    task automatic replay_vectors();
      int count;
      set_window(SELECT_REFERENCE, 0);
      for (int p = 0; p < 64; p++) begin
        write_reg(ADDR_TBL_DATA, vector_reference[p][31:0]);
        write_reg(ADDR_TBL_DATA, vector_reference[p][63:32]);
      end
      write_reg(ADDR_TONE_COUNT, vector_settings[1]);
      write_reg(ADDR_CTRL, vector_settings[0]);
      count = int'(vector_settings[2]);
      for (int i = 0; i < count; i++)
        if (vector_outputs[i][129])
          reference_out.push_back(vector_outputs[i]);
      reference_active = 1'b1;
      idle(4);
      for (int i = 0; i < count; i++)
        beat(vector_beats[i][129], vector_beats[i][128], vector_beats[i][127:0]);
      idle(LATENCY + 2);
      if (reference_out.size() != 0)
        fail($sformatf("%0d beats of the vector file did not come out", reference_out.size()));
      idle(600);
      check_reg(ADDR_CAL_COUNT, vector_settings[3]);
      check_reg(ADDR_STATUS, vector_settings[4]);
    endtask

    task automatic run_vectors();
      bit complete;
      read_vectors(complete);
      if (!complete)
        return;
      for (int id = 0; id < 12; id++)
        for (int i = 0; i < FRAME_BEATS; i++)
          tb_macro_pkg::preload[id][i] = {32'd0, vector_tables[FRAME_BEATS * id + i]};
      for (int id = 0; id < 12; id++)
        tb_macro_pkg::preload_enable[id] = 1'b1;
      identify_macros();
      replay_vectors();
      for (int l = 0; l < 4; l++)
        for (int t = 0; t < 2; t++)
          check_lane_words(l, t, 0, 64);
    endtask

    // The vectors with every lane table written through the register port alone, no signature
    // or preload first, so that every word the block reads comes from a port write. The capture
    // buffer and all 12 tables are then read back and compared with the Python model.
    task automatic run_register_load();
      bit complete;
      longint start;
      logic [31:0] read_data;
      logic [31:0] expected_word;
      int mismatches;
      read_vectors(complete);
      if (!complete)
        return;
      start = cycle;
      for (int id = 0; id < 12; id++) begin
        set_window(4 * (id / 3) + id % 3, 0);
        for (int i = 0; i < FRAME_BEATS; i++)
          write_reg(ADDR_TBL_DATA, vector_tables[FRAME_BEATS * id + i]);
        check_reg(ADDR_TBL_INDEX, 32'd0);
      end
      $display("register load: %0d lane table words in %0d cycles", TABLE_WORDS, cycle - start);
      replay_vectors();

      // Capture buffer, two halves a row
      mismatches = 0;
      for (int w = 0; w < 2; w++) begin
        set_window(w ? SELECT_CAPTURE1 : SELECT_CAPTURE0, 0);
        for (int i = 0; i < 128; i++) begin
          read_reg(ADDR_TBL_DATA, read_data);
          expected_word = vector_capture[64 * w + i / 2][32 * (i % 2)+:32];
          if (read_data !== expected_word) begin
            mismatches++;
            fail($sformatf("capture word %0d, row %0d half %0d: read %h, Python model %h", w,
                           i / 2, i % 2, read_data, expected_word));
          end
        end
      end

      // Every lane table after calibration
      for (int id = 0; id < 12; id++) begin
        set_window(4 * (id / 3) + id % 3, 0);
        for (int i = 0; i < FRAME_BEATS; i++) begin
          read_reg(ADDR_TBL_DATA, read_data);
          expected_word = vector_tables_final[FRAME_BEATS * id + i];
          if (read_data !== expected_word) begin
            mismatches++;
            fail($sformatf("lane %0d table %0d word %0d: read %h, Python model %h", id / 3, id % 3,
                           i, read_data, expected_word));
          end
        end
      end
      $display("register load: 256 capture and %0d table words read back, %0d unlike the model",
               TABLE_WORDS, mismatches);
    endtask

    // Loop gain of 1/64 and B 30 LSB from its null: only the dither moves it
    task automatic run_dither();
      logic [31:0] expected_b [0:7];
      int start_distance;
      int end_distance;
      int shift;
      longint b_high;
      longint step_dither [4];
      longint sum [4];
      logic [31:0] r;
      logic [31:0] rev;
      logic [31:0] image_bin;
      logic [31:0] y;
      plan_tables(300, 100, 0);
      for (int n = 0; n < 8; n++) begin
        tones.push_back('{bin: tone_bin(0, n + 1), x: pack(16384, 0), x_image: '0,
                          t: pack(16384, 0)});
        tb_macro_pkg::preload[0][n + 1] = {32'd0, pack(16384, 0)};
        tb_macro_pkg::preload[1][n + 1] = '0;
        tb_macro_pkg::preload[2][n + 1] = '0;
        tb_macro_pkg::preload[3][n + 1] = {32'd0, pack(16384, 0)};
        tb_macro_pkg::preload[4][n + 1] = {32'd0, pack(n % 2 ? -30 : 30, n < 4 ? 30 : -30)};
        tb_macro_pkg::preload[5][n + 1] = '0;
      end
      for (int n = 0; n < 8; n++) begin
        tb_macro_pkg::preload[0][200 + n] = {32'd0, pack(16384, 0)};
        tb_macro_pkg::preload[1][200 + n] = '0;
        tb_macro_pkg::preload[3][200 + n] = {32'd0, pack(16384, 0)};
        tb_macro_pkg::preload[4][200 + n] = '0;
      end
      b_high = (longint'(1) << (W - 1)) - 1;
      for (int n = 0; n < 2; n++) begin
        tb_macro_pkg::preload[6][300 + n] = {32'd0, n ? pack(-32760, 32760) : pack(32760, -32760)};
        tb_macro_pkg::preload[7][300 + n] = '0;
        tb_macro_pkg::preload[9][300 + n] = {32'd0, pack(16384, 0)};
        tb_macro_pkg::preload[10][300 + n] = {32'd0, n ? pack(1 - b_high, b_high - 2)
                                                        : pack(b_high - 2, 1 - b_high)};
      end
      identify_macros();
      write_tones();
      set_ctrl(1'b0, 1'b1, 4);
      amplitude = 0;
      idle(8);
      start_distance = 0;
      for (int n = 0; n < 8; n++)
        start_distance += abs_part(lane_table[1][1][n + 1]);
      send_frames(120, 128);
      idle(600);
      check_tone_words();
      check_cal_count();
      end_distance = 0;
      for (int n = 0; n < 8; n++)
        end_distance += abs_part(lane_table[1][1][n + 1]);
      $display("B distance from the null, summed over 16 parts: %0d before, %0d after 120 frames",
               start_distance, end_distance);
      if (end_distance * 2 > start_distance)
        fail("B did not move toward its null");
      $readmemh({vector_folder, "/dither_b.hex"}, expected_b);
      for (int n = 0; n < 8; n++)
        if (lane_table[1][1][n + 1] !== expected_b[n])
          fail($sformatf("B of tone %0d: bench model %h, Python model %h", n,
                         lane_table[1][1][n + 1], expected_b[n]));

      // Tones whose four sums land on a rounding step. With the bin at (1, 0) the sums are e and
      // y_image themselves, so t and the image bin are chosen from the dither register's coming
      // values to put each sum plus its dither exactly on a multiple of 2^k, or one below it. A
      // dither bit lost or added then moves a coefficient by one.
      for (int frame = 0; frame < 24; frame++) begin
        shift = frame < 16 ? 0 : frame < 20 ? 1 : 2;
        r = dither;
        tones.delete();
        for (int n = 0; n < 8; n++) begin
          rev = reverse(r);
          step_dither[0] = modulo(r, 16 + shift);
          step_dither[1] = modulo({r[15:0], r[31:16]}, 16 + shift);
          step_dither[2] = modulo(rev, 16 + shift);
          step_dither[3] = modulo({rev[15:0], rev[31:16]}, 16 + shift);
          for (int i = 0; i < 4; i++)
            sum[i] = rounding_step(step_dither[i], 16 + shift, (frame + n + i) % 2 == 1);
          image_bin = pack(sum[2], sum[3]);
          if (correct(image_bin, pack(1, 0), lane_table[1][0][200 + n], lane_table[1][1][200 + n])
              !== image_bin)
            fail("bench: the image lane does not pass its bin unchanged");
          y = correct(pack(1, 0), image_bin, lane_table[0][0][200 + n], lane_table[0][1][200 + n]);
          tones.push_back('{bin: tone_bin(0, 200 + n), x: pack(1, 0), x_image: image_bin,
                            t: pack(sum[0] + part(y, 0, 16), sum[1] + part(y, 16, 16))});
          r = lfsr_next(r);
        end
        write_tones();
        set_ctrl(1'b0, 1'b1, shift);
        idle(8);
        send_frame(256);
        idle(100);
        set_ctrl(1'b0, 1'b0, shift);
      end
      check_tone_words();
      check_cal_count();

      // Two tones that drive every part of A and B past its limit
      tones.delete();
      tones.push_back('{bin: tone_bin(2, 300), x: pack(10000, 0), x_image: pack(-25000, 25000),
                        t: pack(32767, -32768)});
      tones.push_back('{bin: tone_bin(2, 301), x: pack(10000, 0), x_image: pack(25000, -25000),
                        t: pack(-32768, 32767)});
      write_tones();
      set_ctrl(1'b0, 1'b1, 0);
      idle(8);
      send_frame(FRAME_BEATS);
      idle(100);
      check_tone_words();
      for (int n = 0; n < 2; n++)
        if (lane_table[2][0][300 + n] !== (n ? pack(-32768, 32767) : pack(32767, -32768))
            || lane_table[3][1][300 + n] !== (n ? pack(-b_high - 1, b_high)
                                                : pack(b_high, -b_high - 1)))
          fail($sformatf("bench: tone %0d left A %h and B %h short of their limits", n,
                         lane_table[2][0][300 + n], lane_table[3][1][300 + n]));
    endtask

    // A sum g close to zero with g + d on a multiple of 2^k, or one below it; random where no such
    // g fits the 16-bit inputs
    function automatic longint rounding_step(input longint d, input int k, input bit below);
      longint g;
      g = -d - longint'(below);
      if (g < -32000)
        g += longint'(1) << k;
      if (g < -32000 || g > 32000)
        g = longint'($urandom % 2001) - 1000;
      return g;
    endfunction

    function automatic int abs_part(input logic [31:0] word);
      longint r;
      longint i;
      r = part(word, 0, W);
      i = part(word, 16, W);
      return int'((r < 0 ? -r : r) + (i < 0 ? -i : i));
    endfunction

  endclass

  bench_runner bench = new;

  // Main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    // With routed delays every pin moves some time after its edge, and the macros' own timing
    // checks judge them, so the zero-delay pin check is off
    routed_delays = $test$plusargs("routed_delays");
    tb_macro_pkg::pin_check = !routed_delays;
    void'($value$plusargs("vectors=%s", vector_folder));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int id = 0; id < 15; id++) begin
      tb_macro_pkg::preload_enable[id] = 1'b0;
      tb_macro_pkg::owner[id] = "";
    end
    bench.start_up();
    case (test_name)
      "workload": bench.run_workload();
      "cal_deadline": bench.run_cal_deadline();
      "cal_blank_spur": bench.run_cal_blank_spur();
      "table_port": bench.run_table_port();
      "resets": bench.run_resets();
      "mbist": bench.run_mbist();
      "mbist_faults": bench.run_mbist_faults();
      "frame_errors": begin
        bench.run_frame_errors();
        bench.run_frame_slips();
      end
      "frame_slips": bench.run_frame_slips();
      "vectors": bench.run_vectors();
      "register_load": bench.run_register_load();
      "dither": bench.run_dither();
      "same_word": bench.run_same_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.idle(LATENCY + 2);
    if (expected.size() != 0)
      fail($sformatf("%0d beats still expected at the end", expected.size()));
    $display("%s: %0d beats in, %0d out, %0d tone updates, latency %0d to %0d cycles, %0d cycles",
             test_name, beats_in, beats_out, tone_beats, latency_min, latency_max, cycle);
    if (errors == 0 && tb_macro_pkg::model_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in the bench, %0d in the macro models)", errors,
               tb_macro_pkg::model_errors);
    $finish;
  end

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = FRAME_POINTS == 4096 ? 16000 : 8000;
    #(limit_us * 1000.0);
    $display("ERROR: watchdog after %0d us", limit_us);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
