// Scan shift and scan capture on the stitched netlist, with the lanes' clocks skewed apart
`timescale 1ns / 1ps
`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

module scan_tb;
  import iqc_pkg::*;

  localparam realtime PERIOD = 40.0;
  localparam int MAX_LENGTH = 600;
  localparam int SEGMENT_LIMIT = 149;
  localparam int MAX_CYCLES = 4 * MAX_LENGTH + 128;

  // Both clocks in phase, driven cycle by cycle from run_cycles: at the shift rate, except that in
  // capture the capture edge comes one core period (+period_ns) after the last shift edge
  real core_period;
  logic clk = 1'b0;
  logic reg_clk;

  assign reg_clk = clk;

  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_frame_start = 1'b0;
  logic [127:0] in_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic out_valid;
  logic out_frame_start;
  logic [127:0] out_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  `IQC_TOP dut (.*);

  // Lane clocks 0, 1, 2 and 3 steps late. Lane 0 keeps the top's clock, since the top's flops at
  // the head of a chain feed it with no latch between. With routed delays the lanes are plain
  // instances and their clocks arrive as the layout has them.
  realtime skew_step;

  initial begin
    int skew_ps;
    skew_ps = 700;
    void'($value$plusargs("skew_ps=%d", skew_ps));
    skew_step = skew_ps / 1000.0;
`ifdef ROUTED_DELAYS
    skew_step = 0.0;
`else
    dut.u_lane1.skew = skew_step;
    dut.u_lane2.skew = 2 * skew_step;
    dut.u_lane3.skew = 3 * skew_step;
`endif
  end

  // Chains, from the lane's segment list and the top's chain list. Without the top's list only the
  // lanes' segments are shifted, from scan_in to the last lane's scan_out pins.
  int segment_length [LANE_SCAN_CHAINS];
  int chain_length [SCAN_CHAINS];
  int lane_count [SCAN_CHAINS];
  int tail_count [SCAN_CHAINS];
  bit lanes_only;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %s", message);
  endtask

  task automatic read_lane_segments(input string path);
    int file;
    string line;
    int k;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d", k, length) == 2 && k >= 0 && k < LANE_SCAN_CHAINS)
        segment_length[k] = length;
    end
    $fclose(file);
    for (int s = 0; s < LANE_SCAN_CHAINS; s++) begin
      if (segment_length[s] == 0)
        fail($sformatf("lane segment %0d is missing from %s", s, path));
      if (segment_length[s] > SEGMENT_LIMIT)
        fail($sformatf("lane segment %0d has %0d flops, over %0d", s, segment_length[s], SEGMENT_LIMIT));
    end
  endtask

  // A chain runs from scan_in through a segment in each lane (chains 0 to 11), then the top's
  // tail flops and the end flop, to scan_out. We count that ourselves and hold the flow's listed
  // length to it. A line reads: chain, clock, flops, lanes (0 or 4x<segment>), tail, end.
  task automatic read_top_chains(input string path);
    int file;
    string line;
    string clock;
    string lane_part;
    int k;
    int length;
    int tail;
    int ends;
    int lanes;
    int segment;
    int expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %s %d %s %d %d", k, clock, length, lane_part, tail, ends) != 6 ||
          k < 0 || k >= SCAN_CHAINS) begin
        fail($sformatf("unreadable chain line in %s: %s", path, line));
        continue;
      end
      lanes = 0;
      segment = 0;
      if (lane_part != "0" && $sscanf(lane_part, "%dx%d", lanes, segment) != 2)
        fail($sformatf("unreadable lane part of chain %0d: %s", k, lane_part));
      if (k < LANE_SCAN_CHAINS && (lanes != LANES || segment != segment_length[k]))
        fail($sformatf("chain %0d runs through %s, not %0dx%0d", k, lane_part, LANES, segment_length[k]));
      if (k >= LANE_SCAN_CHAINS && lanes != 0)
        fail($sformatf("chain %0d runs through lanes (%s)", k, lane_part));
      if (ends != 1)
        fail($sformatf("chain %0d is listed with %0d end flops", k, ends));
      expected = lanes * segment + tail + ends;
      if (length != expected)
        fail($sformatf("chain %0d is listed with %0d flops, its parts add up to %0d", k, length, expected));
      if (length > MAX_LENGTH)
        fail($sformatf("chain %0d has %0d flops, over %0d", k, length, MAX_LENGTH));
      chain_length[k] = expected;
      lane_count[k] = lanes * segment;
      tail_count[k] = tail;
    end
    $fclose(file);
    for (int c = 0; c < SCAN_CHAINS; c++)
      if (chain_length[c] == 0)
        fail($sformatf("chain %0d is missing from %s", c, path));
  endtask

  // Without the top's chains the top's flops are never loaded, so in that case we hold the lanes'
  // functional inputs at 0 and capture checks the lanes alone.
`define HOLD_LANE_INPUTS(lane) \
    force dut.lane.bin_valid = '0; \
    force dut.lane.bin_frame_start = '0; \
    force dut.lane.bin_index = '0; \
    force dut.lane.bin_data = '0; \
    force dut.lane.bin_image = '0; \
    force dut.lane.bin_tap = '0; \
    force dut.lane.tbl_valid = '0; \
    force dut.lane.tbl_write = '0; \
    force dut.lane.tbl_select = '0; \
    force dut.lane.tbl_index = '0; \
    force dut.lane.tbl_wdata = '0; \
    force dut.lane.bist_start = '0; \
    force dut.lane.cfg_bypass = '0;

  task automatic hold_lane_inputs();
    `HOLD_LANE_INPUTS(u_lane0)
    `HOLD_LANE_INPUTS(u_lane1)
    `HOLD_LANE_INPUTS(u_lane2)
    `HOLD_LANE_INPUTS(u_lane3)
  endtask

  // Flop names by position, from the order listings, for the reports
  string segment_order [LANE_SCAN_CHAINS][$];
  string tail_order [SCAN_CHAINS][$];

  task automatic read_order(input string path, input bit top);
    int file;
    string line;
    string word;
    string words [$];
    int k;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      words.delete();
      word = "";
      foreach (line[i])
        if (line[i] == " " || line[i] == "\n") begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else if (line[i] != "{" && line[i] != "}") begin
          word = $sformatf("%s%c", word, line[i]);
        end
      if (word.len() > 0)
        words.push_back(word);
      if (words.size() < 4 || $sscanf(words[1], "%d:", k) != 1)
        continue;
      // The names between the scan input and the lockup latch or the end flop. In the top's
      // listing the lane segments stand as u_laneN:segmentK.
      for (int i = 3; i < words.size() - 2; i++)
        if (!top && k < LANE_SCAN_CHAINS)
          segment_order[k].push_back(words[i]);
        else if (top && k < SCAN_CHAINS && !(words[i].len() > 6 && words[i].substr(0, 5) == "u_lane"))
          tail_order[k].push_back(words[i]);
    end
    $fclose(file);
  endtask

  // Position 1 is the flop next to scan_in.
  function automatic string flop_name(input int c, input int position);
    int lane_position;
    int tail_position;
    lane_position = position - 1;
    if (lane_position < lane_count[c])
      return $sformatf("u_lane%0d %s", lane_position / segment_length[c],
                       lane_position % segment_length[c] < segment_order[c].size()
                           ? segment_order[c][lane_position % segment_length[c]]
                           : $sformatf("segment flop %0d", lane_position % segment_length[c] + 1));
    tail_position = lane_position - lane_count[c];
    if (tail_position < tail_count[c])
      return tail_position < tail_order[c].size() ? tail_order[c][tail_position]
                                                  : $sformatf("tail flop %0d", tail_position + 1);
    return $sformatf("scan_end_%0d", c);
  endfunction

  // Chain outputs, sampled late in the shift cycle, when the lanes' lockup latches are open
  logic [SCAN_CHAINS-1:0] chain_out;

  always_comb begin
    if (lanes_only)
      chain_out = {{(SCAN_CHAINS - LANE_SCAN_CHAINS){1'b0}}, dut.u_lane3.scan_out};
    else
      chain_out = scan_out;
  end

  // Streams shifted in and what came out, by cycle
  logic stream [SCAN_CHAINS][MAX_CYCLES];
  logic seen [SCAN_CHAINS][MAX_CYCLES];

  // Cycles: the clock rises at edge n and falls halfway to edge n + 1, when the inputs of edge n + 1
  // are applied. The outputs of edge n are read an eighth of the cycle before edge n + 1. Edge
  // capture, if any, alone sees scan_en low and comes one core period after the edge before it.
  //
  // scan_en falls for the capture edge 1 ns after the last shift edge has reached every lane, the
  // input delay at which the layout times it at the core clock. Falling at half a core period, as the
  // other inputs change, it reached some of lane 0's flops within their setup time of the capture
  // edge on release 1.5's routed netlists.
  //
  // With routed delays the 1 ns counts from the mean clock arrival at the top's own registers
  // (+clock_arrival_ns), as the port budgets do. Counted from the clock pin, scan_en fell before the
  // last shift edge had reached four of the 4K top's flops at the slow corner.
  localparam realtime SCAN_EN_DELAY = 1.0;
  real clock_arrival = 0.0;

  task automatic apply(input int n, input int capture);
    scan_en = n != capture;
    for (int c = 0; c < SCAN_CHAINS; c++)
      scan_in[c] = stream[c][n];
  endtask

  task automatic run_cycles(input int total, input int capture);
    realtime cycle_time;
    realtime apply_time;
    #(PERIOD * 3 / 2);
    clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    apply(0, capture);
    #(PERIOD / 2);
    for (int n = 0; n < total; n++) begin
      clk = 1'b1;
      if (n == capture)
        $display("capture edge at %0.3f ns", $realtime);
      cycle_time = n + 1 == capture ? core_period : PERIOD;
      apply_time = n + 1 == capture ? 3 * skew_step + clock_arrival + SCAN_EN_DELAY : cycle_time / 2;
      fork
        #(cycle_time / 2) clk = 1'b0;
        #(apply_time) if (n + 1 < total) apply(n + 1, capture);
        #(cycle_time * 7 / 8) for (int c = 0; c < SCAN_CHAINS; c++) seen[c][n] = chain_out[c];
      join
      #(cycle_time / 8);
    end
  endtask

  function automatic int longest();
    int result = 0;
    foreach (chain_length[c])
      result = chain_length[c] > result ? chain_length[c] : result;
    return result;
  endfunction

  // Shift: alternating bits, a walking one, a walking zero and random bits. Chains get different
  // phases, so that two chains swapped or joined are told apart.
  task automatic run_shift();
    int span;
    int total;
    int length;
    int compared;
    int wrong;
    int arrived;
    span = longest() + 16;
    total = 3 * span + 64;
    for (int c = 0; c < SCAN_CHAINS; c++)
      for (int n = 0; n < total; n++)
        if (n < span)
          stream[c][n] = 1'((n + c) % 2);
        else if (n < 2 * span)
          stream[c][n] = n == span + c;
        else if (n < 3 * span)
          stream[c][n] = n != 2 * span + 2 * c;
        else
          stream[c][n] = 1'($urandom);

    run_cycles(total, -1);

    // The bit shifted in at cycle n leaves at cycle n + length - 1.
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      length = chain_length[c];
      if (length == 0) begin
        $display("chain %2d: not shifted", c);
        continue;
      end
      compared = 0;
      wrong = 0;
      for (int n = length - 1; n < total; n++) begin
        compared++;
        if (seen[c][n] !== stream[c][n - length + 1]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("chain %0d, cycle %0d: out %b, expected %b", c, n, seen[c][n],
                           stream[c][n - length + 1]));
        end
      end
      arrived = -1;
      if (wrong > 0)
        for (int d = 1; d <= length + 8 && arrived < 0; d++) begin
          bit match = 1'b1;
          for (int n = d - 1; n < total && match; n++)
            match = seen[c][n] === stream[c][n - d + 1];
          if (match)
            arrived = d;
        end
      if (wrong == 0)
        $display("chain %2d: %3d flops, %0d bits out intact", c, length, compared);
      else if (arrived > 0)
        $display("chain %2d: %3d flops, %0d of %0d bits wrong; the stream arrives after %0d cycles",
                 c, length, wrong, compared, arrived);
      else
        $display("chain %2d: %3d flops, %0d of %0d bits wrong", c, length, wrong, compared);
    end
  endtask

  // Capture: a random load by shift, one capture edge, and every captured bit shifted out. The
  // bit at position p from the chain's input comes out at cycle capture + length - p.
  task automatic run_capture();
    int span;
    int capture;
    int length;
    int unknown;
    if (core_period <= 0.0) begin
      fail("no core clock period for the capture edge, give +period_ns=NS");
      return;
    end
`ifdef ROUTED_DELAYS
    if (!$value$plusargs("clock_arrival_ns=%f", clock_arrival)) begin
      fail("no mean clock arrival to count the drop of scan_en from, give +clock_arrival_ns=NS");
      return;
    end
    $display("scan_en falls %0g ns after the clock pin's last shift edge (clock arrival %0g ns)",
             clock_arrival + SCAN_EN_DELAY, clock_arrival);
`endif
    if (3 * skew_step + clock_arrival + SCAN_EN_DELAY >= core_period) begin
      fail($sformatf("scan_en can't fall between the lanes' last shift edge and the capture edge at %0g ns",
                     core_period));
      return;
    end
    span = longest();
    capture = span;
    for (int c = 0; c < SCAN_CHAINS; c++)
      for (int n = 0; n < 2 * span + 1; n++)
        stream[c][n] = 1'($urandom);

    run_cycles(2 * span + 1, capture);

    for (int c = 0; c < SCAN_CHAINS; c++) begin
      length = chain_length[c];
      if (length == 0) begin
        $display("chain %2d: not captured", c);
        continue;
      end
      unknown = 0;
      for (int n = capture; n < capture + length; n++)
        if (seen[c][n] === 1'bx || seen[c][n] === 1'bz) begin
          unknown++;
          if (unknown <= 5)
            fail($sformatf("chain %0d: %s loaded an unknown", c, flop_name(c, capture + length - n)));
        end
      $display("chain %2d: %3d flops captured, %0d unknown", c, length, unknown);
    end
  endtask

  initial begin
    string path;
    string mode;

    netlist_macro_pkg::unknown_outputs = 1'b1;
    if (!$value$plusargs("lane_chains=%s", path))
      fail("no +lane_chains");
    else
      read_lane_segments(path);
    lanes_only = !$value$plusargs("top_chains=%s", path);
    if (lanes_only)
      for (int k = 0; k < LANE_SCAN_CHAINS; k++) begin
        chain_length[k] = LANES * segment_length[k];
        lane_count[k] = chain_length[k];
      end
    else
      read_top_chains(path);
    if (lanes_only)
      hold_lane_inputs();
    if ($value$plusargs("lane_order=%s", path))
      read_order(path, 1'b0);
    if (!lanes_only && $value$plusargs("top_order=%s", path))
      read_order(path, 1'b1);
    if (!$value$plusargs("mode=%s", mode))
      mode = "shift";
    void'($value$plusargs("period_ns=%f", core_period));
    if (mode == "capture" && core_period > 0.0)
      $display("clock period %0g ns, capture edge %0g ns after the last shift edge", PERIOD, core_period);
    else
      $display("clock period %0g ns", PERIOD);
`ifdef ROUTED_DELAYS
    $display("scan %s, lane clocks as routed%s", mode, lanes_only ? ", lane segments only" : "");
`else
    $display("scan %s, lane clocks %0.2f ns apart%s", mode, skew_step,
             lanes_only ? ", lane segments only" : "");
`endif

    if (mode == "shift")
      run_shift();
    else if (mode == "capture")
      run_capture();
    else
      fail($sformatf("unknown mode %s", mode));

    if (errors == 0)
      $display("SCAN %s PASS", mode.toupper());
    else
      $error("SCAN %s FAIL: %0d errors", mode.toupper(), errors);
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
