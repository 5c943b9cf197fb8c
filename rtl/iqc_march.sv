// March C- sequencer for the macros of one band.
// A run walks up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0) over every word, one
// operation per cycle, on port A and then on port B, and drives the BIST pins of all its macros alike.
// BIST_EN rises and falls with every enable low in the cycle before and after the change. Each read
// comes back as a compare strobe three cycles after it is issued, when its word sits in the capture flops.
module iqc_march #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32,
  parameter int PORTS = 2,
  parameter int DATA_COPIES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,

  output logic                  bist_en,
  output logic [PORTS-1:0]      bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_COPIES-1:0][DATA_WIDTH-1:0] bist_din,

  output logic                  clear,
  output logic [PORTS-1:0]      compare,
  output logic [DATA_WIDTH-1:0] expected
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

  localparam int PORT_WIDTH = PORTS > 1 ? $clog2(PORTS) : 1;
  localparam logic [ADDR_WIDTH-1:0] LAST_WORD = '1;
  localparam logic [PORT_WIDTH-1:0] LAST_PORT = PORT_WIDTH'(PORTS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state;
  logic [PORT_WIDTH-1:0] port;
  logic [2:0] element;
  logic phase;
  logic [ADDR_WIDTH-1:0] word;

  // Operation at the current position
  logic two_operations;
  logic read;
  logic read_ones;
  logic write_ones;
  logic descending;
  logic last_word;
  logic last_operation;
  logic issue;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign read = element == LAST_ELEMENT || (two_operations && !phase);
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign write_ones = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_word = word == LAST_WORD && !(two_operations && !phase);
  assign last_operation = last_word && element == LAST_ELEMENT && port == LAST_PORT;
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
      port <= '0;
      element <= '0;
      phase <= 1'b0;
      word <= '0;
    end else if (state == IDLE) begin
      port <= '0;
      element <= '0;
      phase <= 1'b0;
      word <= '0;
    end else if (issue) begin
      if (two_operations && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        word <= word + 1'b1;
        if (word == LAST_WORD) begin
          if (element == LAST_ELEMENT) begin
            element <= '0;
            port <= port + 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // BIST pins
  // A controller whose macros stand far apart keeps a copy of the write data flop for each of them,
  // so that each copy can stand beside its macro. The copies load alike and add no cycle.
  logic [DATA_COPIES-1:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      case (state)
        IDLE:              bist_en <= start;
        RISE, TEST, DRAIN: bist_en <= 1'b1;
        default:           bist_en <= 1'b0;
      endcase
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      if (issue) begin
        bist_men[port] <= 1'b1;
        bist_wen <= !read;
        bist_ren <= read;
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= word ^ {ADDR_WIDTH{descending}};
    write_data <= {DATA_COPIES{write_ones}};
  end

  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : g_write_data
    assign bist_din[copy] = {DATA_WIDTH{write_data[copy]}};
  end

  // Compare alignment: issue, macro edge, capture flop
  logic [PORTS-1:0] compare_issued;
  logic [PORTS-1:0] compare_sampled;
  logic expected_issued;
  logic expected_sampled;
  logic expected_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      compare_issued <= '0;
      compare_sampled <= '0;
      compare <= '0;
    end else begin
      clear <= state == IDLE && start;
      compare_issued <= '0;
      if (issue && read) begin
        compare_issued[port] <= 1'b1;
      end
      compare_sampled <= compare_issued;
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
