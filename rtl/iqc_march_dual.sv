// Two-port March C- sequencer for the 1,024-word macros of one band.
// Both ports of every macro work at once. In a read-write element the leading port reads a word while
// the other port writes the word read in the cycle before, and w0 and the final r0 split the words
// between the ports. The March runs twice with the ports' roles swapped, so that each port reads and
// writes every word in every element, and BIST_EN, the compare strobes and the expected word behave as
// in the port-by-port sequencer.
module iqc_march_dual #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  output logic                       busy,
  output logic                       done,

  output logic                       bist_en,
  output logic [1:0]                 bist_men,
  output logic [1:0]                 bist_wen,
  output logic [1:0]                 bist_ren,
  output logic [1:0][ADDR_WIDTH-1:0] bist_addr,
  output logic [1:0][DATA_WIDTH-1:0] bist_din,

  output logic                       clear,
  output logic [1:0]                 compare,
  output logic [DATA_WIDTH-1:0]      expected
);

  typedef enum logic [2:0] {
    IDLE,
    RISE,
    TEST,
    DRAIN,
    LOWER,
    SETTLE,
    FINISHED
  } state_t;

  localparam int WORDS = 2 ** ADDR_WIDTH;
  localparam logic [ADDR_WIDTH:0] LAST_STEP = (ADDR_WIDTH + 1)'(WORDS);
  localparam logic [ADDR_WIDTH:0] LAST_PAIR = (ADDR_WIDTH + 1)'(WORDS / 2 - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic pass;
  logic [2:0] element;
  logic [ADDR_WIDTH:0] step;

  // Operation at the current position
  logic split;
  logic read_ones;
  logic write_ones;
  logic descending;
  logic lead_active;
  logic lag_active;
  logic last_step;
  logic last_operation;
  logic issue;

  assign split = element == 3'd0 || element == LAST_ELEMENT;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign write_ones = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign lead_active = !step[ADDR_WIDTH];
  assign lag_active = step != '0;
  assign last_step = split ? step == LAST_PAIR : step == LAST_STEP;
  assign last_operation = last_step && element == LAST_ELEMENT && pass;
  assign issue = state == RISE || state == TEST;

  // Run state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     if (start) state <= RISE;
        RISE:     state <= TEST;
        TEST:     if (last_operation) state <= DRAIN;
        DRAIN:    state <= LOWER;
        LOWER:    state <= SETTLE;
        SETTLE:   state <= FINISHED;
        FINISHED: if (!start) state <= IDLE;
        default:  state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISHED;

  // Position in the algorithm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (state == IDLE) begin
      pass <= 1'b0;
      element <= '0;
      step <= '0;
    end else if (issue) begin
      if (last_step) begin
        step <= '0;
        if (element == LAST_ELEMENT) begin
          element <= '0;
          pass <= 1'b1;
        end else begin
          element <= element + 1'b1;
        end
      end else begin
        step <= step + 1'b1;
      end
    end
  end

  // Address order
  // Each pass walks the words in an order of its own, the position's bits rotated right by one in the
  // first pass and by two in the second. A write's coupling into the word that the other port reads in
  // the same cycle is overwritten by that word's own write a cycle later, so neighbouring words are never
  // taken in consecutive cycles, and no pair of words is consecutive in both passes.
  function automatic logic [ADDR_WIDTH-1:0] word_address(input logic second, input logic [ADDR_WIDTH-1:0] position);
    if (second) begin
      word_address = {position[1:0], position[ADDR_WIDTH-1:2]};
    end else begin
      word_address = {position[0], position[ADDR_WIDTH-1:1]};
    end
  endfunction

  logic [ADDR_WIDTH-1:0] ordered_address;
  logic [ADDR_WIDTH-1:0] lead_address;
  logic [ADDR_WIDTH-1:0] lag_address;

  assign ordered_address = word_address(pass, step[ADDR_WIDTH-1:0]) ^ {ADDR_WIDTH{descending}};

  // w0 and the final r0 give the even words to the leading port and the odd words to the other, so that
  // each port takes every word over the two passes. The lagging port of a read-write element writes the
  // word that the leading port read in the cycle before.
  assign lead_address = split ? {step[ADDR_WIDTH-2:0], 1'b0} : ordered_address;
  assign lag_address = split ? {step[ADDR_WIDTH-2:0], 1'b1} : bist_addr[pass];

  // BIST pins
  // Port A leads in the first pass and port B in the second.
  logic write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
    end else begin
      case (state)
        IDLE:              bist_en <= start;
        RISE, TEST, DRAIN: bist_en <= 1'b1;
        default:           bist_en <= 1'b0;
      endcase
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
      if (issue && split) begin
        bist_men <= 2'b11;
        bist_wen <= {2{element == 3'd0}};
        bist_ren <= {2{element == LAST_ELEMENT}};
      end else if (issue) begin
        bist_men[pass] <= lead_active;
        bist_ren[pass] <= lead_active;
        bist_men[!pass] <= lag_active;
        bist_wen[!pass] <= lag_active;
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_addr[0] <= pass ? lag_address : lead_address;
    bist_addr[1] <= pass ? lead_address : lag_address;
    write_data <= write_ones;
  end

  assign bist_din[0] = {DATA_WIDTH{write_data}};
  assign bist_din[1] = {DATA_WIDTH{write_data}};

  // Compare alignment: issue, macro edge, capture flop
  logic [1:0] compare_sampled;
  logic expected_issued;
  logic expected_sampled;
  logic expected_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      compare_sampled <= '0;
      compare <= '0;
    end else begin
      clear <= state == IDLE && start;
      compare_sampled <= bist_ren;
      compare <= compare_sampled;
    end
  end

  always_ff @(posedge clk) begin
    expected_issued <= read_ones;
    expected_sampled <= expected_issued;
    expected_captured <= expected_sampled;
  end

  assign expected = {DATA_WIDTH{expected_captured}};

endmodule
