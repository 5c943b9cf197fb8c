// Behavioural model of the kit's 2P 1024x32 SRAM, with the bench's checks and faults
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS = 1024;

  logic [31:0] memory [WORDS];
  string name;

  // Unwritten words read as X, or as random data in a two-state simulator
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < WORDS; i++)
`ifdef VERILATOR
      memory[i] = $urandom;
`else
      memory[i] = 'x;
`endif
  end

  // Port selection
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [9:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Fail bit of this macro, known once its signature has been written
  int id = -1;

  function automatic bit armed(input tb_macro_pkg::fault_t kind);
    return id >= 0 && id < 15 && tb_macro_pkg::fault_kind[id] == kind;
  endfunction

  function automatic logic [31:0] stuck(input logic [9:0] address, input logic [31:0] data);
    return 32'(tb_macro_pkg::apply_fault(id, tb_macro_pkg::CELL, int'(address), {32'd0, data}));
  endfunction

  function automatic logic [31:0] port_output(input tb_macro_pkg::fault_t kind,
                                              input logic [9:0] address, input logic [31:0] data);
    return 32'(tb_macro_pkg::apply_fault(id, kind, int'(address), {32'd0, data}));
  endfunction

  // Word that a port reaches, with a stuck address bit of that port
  function automatic logic [9:0] decoded(input tb_macro_pkg::fault_t kind,
                                         input logic [9:0] address);
    if (armed(kind))
      address[tb_macro_pkg::fault_bit[id]] = tb_macro_pkg::fault_value[id];
    return address;
  endfunction

  // A write through one port to the aggressor word forces one bit of the word beside it
  task automatic couple(input tb_macro_pkg::fault_t kind, input logic [9:0] address);
    int victim;
    if (armed(kind) && int'(address) == tb_macro_pkg::fault_address[id]) begin
      victim = int'(address) + tb_macro_pkg::fault_neighbour[id];
      if (victim >= 0 && victim < WORDS)
        memory[victim][tb_macro_pkg::fault_bit[id]] <= tb_macro_pkg::fault_value[id];
    end
  endtask

  task automatic signature(input logic [31:0] data);
    if (data[31:4] == tb_macro_pkg::SIGNATURE) begin
      id = int'(data[3:0]);
      tb_macro_pkg::register_owner(name, data);
      if (id < 15 && tb_macro_pkg::preload_enable[id])
        for (int i = 0; i < WORDS; i++)
          memory[i] <= tb_macro_pkg::preload[id][i][31:0];
    end
  endtask

  // March C- on both BIST ports at once. In each read-write element one port reads the next word
  // while the other writes the word read a step before with the element's value, N+1 steps an
  // element. The address order is free, but each pass keeps the one that its first element takes
  // in its ascending elements and walks it backwards in its descending ones. w0 and the last r0
  // give each port half of the words in each step. The March runs twice, with the ports' roles
  // swapped the second time, so that each port reads and writes every word in every element.
  localparam int HALF = WORDS / 2;
  localparam int PASS_STEPS = HALF + 4 * (WORDS + 1) + HALF;
  localparam int RUN_STEPS = 2 * PASS_STEPS;

  int march_step = 0;
  bit march_active = 1'b0;
  bit march_wrong = 1'b0;
  int first_reader = -1;
  int order [WORDS];
  int previous_read;
  bit [WORDS-1:0] element_words;
  bit [WORDS-1:0] port_words [2][2];
  logic en_previous = 1'b0;
  int lead_edges = 0;
  int tail_edges = 0;

  function automatic string operation(input logic men, input logic wen, input logic ren,
                                      input logic [9:0] address, input logic [31:0] din);
    if (!men)
      return "idle";
    return $sformatf("wen %b ren %b word %0d data %h", wen, ren, address, din);
  endfunction

  function automatic string expectation(input int kind, input int address, input bit value);
    case (kind)
      0: return "idle";
      1: return $sformatf("r at %0d", address);
      2: return $sformatf("w%0d at %0d", value, address);
      3: return $sformatf("w%0d at a word not yet taken", value);
      default: return "r at a word not yet taken";
    endcase
  endfunction

  // One step of the run: both ports' BIST pins at one edge
  task automatic march_check(input logic [1:0] men, input logic [1:0] wen, input logic [1:0] ren,
                             input logic [9:0] address [2], input logic [31:0] din [2]);
    int pass;
    int position;
    int element;
    int reader;
    int kind [2];
    int expected_address [2];
    bit value;
    bit descending;
    bit wrong;
    wrong = 1'b0;
    pass = march_step / PASS_STEPS;
    position = march_step % PASS_STEPS;
    if (position < HALF) begin
      element = 0;
    end else if (position >= PASS_STEPS - HALF) begin
      element = 5;
      position -= PASS_STEPS - HALF;
    end else begin
      element = 1 + (position - HALF) / (WORDS + 1);
      position = (position - HALF) % (WORDS + 1);
    end
    descending = element == 3 || element == 4;
    value = element == 1 || element == 3;
    if (position == 0)
      element_words = '0;

    if (!march_wrong && !march_active) begin
      tb_macro_pkg::model_error($sformatf("%m: BIST operation with no rising BIST_EN before it"));
      march_wrong = 1'b1;
    end

    // Expected operation of each port: 0 idle, 1 read, 2 write, 3 and 4 a write or read of a
    // word that the element has not taken yet
    expected_address = '{-1, -1};
    if (element == 0 || element == 5) begin
      kind = element == 0 ? '{3, 3} : '{4, 4};
    end else begin
      if (pass == 0 && element == 1 && position == 0 && first_reader < 0)
        first_reader = (men == 2'b10 && ren[1]) ? 1 : 0;
      reader = pass == 0 ? first_reader : 1 - first_reader;
      kind[reader] = position == WORDS ? 0 : element == 1 ? 4 : 1;
      kind[1 - reader] = position > 0 ? 2 : 0;
      if (position < WORDS && element != 1)
        expected_address[reader] = order[descending ? WORDS - 1 - position : position];
      expected_address[1 - reader] = previous_read;
    end

    for (int p = 0; p < 2; p++) begin
      case (kind[p])
        0: wrong |= men[p] !== 1'b0;
        1, 4: wrong |= men[p] !== 1'b1 || wen[p] !== 1'b0 || ren[p] !== 1'b1;
        default: wrong |= men[p] !== 1'b1 || wen[p] !== 1'b1 || ren[p] !== 1'b0
                          || din[p] !== {32{value}};
      endcase
      if (kind[p] != 0)
        wrong |= $isunknown(address[p]);
      if (kind[p] == 1 || kind[p] == 2)
        wrong |= address[p] !== 10'(expected_address[p]);
      if (kind[p] >= 3 && !wrong) begin
        wrong |= element_words[address[p]];
        element_words[address[p]] = 1'b1;
        if (element == 1)
          order[position] = int'(address[p]);
        else
          port_words[p][element == 5][address[p]] = 1'b1;
      end
      if (kind[p] == 1 || kind[p] == 4)
        previous_read = int'(address[p]);
    end
    if (march_step >= RUN_STEPS)
      wrong = 1'b1;

    if (!march_wrong && wrong) begin
      tb_macro_pkg::model_error($sformatf(
          "%m: BIST step %0d of element %0d has port A %s and port B %s, not %s and %s",
          march_step, element, operation(men[0], wen[0], ren[0], address[0], din[0]),
          operation(men[1], wen[1], ren[1], address[1], din[1]),
          expectation(kind[0], expected_address[0], value),
          expectation(kind[1], expected_address[1], value)));
      march_wrong = 1'b1;
    end
    march_step++;
  endtask

  // A run starts at a rising BIST_EN after the bench's first reset, and counts once BIST_EN
  // falls after every step, each port having written every word in w0 and read every word in
  // the last r0. A short one is an error unless the bench cut it with rst_n on purpose.
  always @(A_BIST_EN) begin
    if (en_previous === 1'b0 && A_BIST_EN === 1'b1 && tb_macro_pkg::reset_done) begin
      march_step = 0;
      march_active = 1'b1;
      march_wrong = 1'b0;
      first_reader = -1;
      element_words = '0;
      port_words = '{'{'0, '0}, '{'0, '0}};
      lead_edges = 0;
      tail_edges = 0;
    end else if (en_previous === 1'b1 && A_BIST_EN === 1'b0 && march_active) begin
      march_active = 1'b0;
      if (march_step == RUN_STEPS && !march_wrong) begin
        for (int p = 0; p < 2; p++)
          if (!(&port_words[p][0]) || !(&port_words[p][1]))
            tb_macro_pkg::model_error($sformatf(
                "%m: port %s wrote %0d words in w0 and read %0d in the last r0, not %0d",
                p ? "B" : "A", $countones(port_words[p][0]), $countones(port_words[p][1]),
                WORDS));
        if (id >= 0 && id < 15)
          tb_macro_pkg::march_runs[id]++;
        if (lead_edges != 1 || tail_edges != 1)
          tb_macro_pkg::model_error($sformatf(
              "%m: %0d idle edges after BIST_EN rose and %0d before it fell, not 1 and 1",
              lead_edges, tail_edges));
      end else if (!tb_macro_pkg::abort_allowed) begin
        tb_macro_pkg::model_error($sformatf("%m: BIST_EN fell after %0d of %0d March C- steps",
                                            march_step, RUN_STEPS));
      end
    end
    en_previous = A_BIST_EN;
  end

  // BIST_EN frames the steps with exactly one idle edge on each side
  always @(posedge A_BIST_CLK) begin
    logic [9:0] address [2];
    logic [31:0] din [2];
    if (A_BIST_EN === 1'b1 && march_active) begin
      if (A_BIST_MEN || B_BIST_MEN)
        tail_edges = 0;
      else if (march_step == 0)
        lead_edges++;
      else
        tail_edges++;
    end
    if ((A_BIST_EN && A_BIST_MEN || B_BIST_EN && B_BIST_MEN) && tb_macro_pkg::reset_done) begin
      address = '{A_BIST_ADDR, B_BIST_ADDR};
      din = '{A_BIST_DIN, B_BIST_DIN};
      march_check({B_BIST_EN && B_BIST_MEN, A_BIST_EN && A_BIST_MEN}, {B_BIST_WEN, A_BIST_WEN},
                  {B_BIST_REN, A_BIST_REN}, address, din);
    end
  end

  // Same-word accesses of the two ports in one edge
  realtime a_time = -1.0;
  realtime b_time = -1.0;
  logic a_access;
  logic b_access;
  logic [9:0] a_word;
  logic [9:0] b_word;

  always @(posedge a_clock) begin
    logic [31:0] data;
    logic [9:0] word;
    a_time = $realtime;
    a_access = a_men && (a_wen || a_ren);
    a_word = a_addr;
    if (tb_macro_pkg::reset_done && a_access && b_access && b_time == a_time && b_word == a_word)
      tb_macro_pkg::model_error($sformatf("%m: ports A and B access word %0d in one cycle",
                                          a_word));
    word = decoded(tb_macro_pkg::PORT_A_ADDRESS, a_addr);
    if (a_men && a_wen) begin
      data = stuck(word, (memory[word] & ~a_bm) | (a_din & a_bm));
      memory[word] <= data;
      couple(tb_macro_pkg::PORT_A_COUPLING, word);
      if (a_ren)
        A_DOUT <= port_output(tb_macro_pkg::PORT_A_OUTPUT, a_addr, data);
      if (!A_BIST_EN) begin
        signature(a_din);
        tb_macro_pkg::log_write(id, int'(word), {32'd0, data}, $realtime);
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= port_output(tb_macro_pkg::PORT_A_OUTPUT, a_addr, stuck(word, memory[word]));
    end
  end

  always @(posedge b_clock) begin
    logic [31:0] data;
    logic [9:0] word;
    b_time = $realtime;
    b_access = b_men && (b_wen || b_ren);
    b_word = b_addr;
    if (tb_macro_pkg::reset_done && a_access && b_access && b_time == a_time && b_word == a_word)
      tb_macro_pkg::model_error($sformatf("%m: ports A and B access word %0d in one cycle",
                                          b_word));
    word = decoded(tb_macro_pkg::PORT_B_ADDRESS, b_addr);
    if (b_men && b_wen) begin
      data = stuck(word, (memory[word] & ~b_bm) | (b_din & b_bm));
      memory[word] <= data;
      couple(tb_macro_pkg::PORT_B_COUPLING, word);
      if (b_ren)
        B_DOUT <= port_output(tb_macro_pkg::PORT_B_OUTPUT, b_addr, data);
      if (!B_BIST_EN) begin
        signature(b_din);
        tb_macro_pkg::log_write(id, int'(word), {32'd0, data}, $realtime);
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= port_output(tb_macro_pkg::PORT_B_OUTPUT, b_addr, stuck(word, memory[word]));
    end
  end

  // Port A pin moves away from a rising clock edge, judged at the next edge, so that a move
  // in the edge's own time step passes in whichever order the simulator runs the two
  wire [90:0] a_pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_EN, A_BIST_MEN,
                       A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN};
  logic [90:0] a_pins_seen;
  logic [90:0] a_pins_moved = '0;
  realtime a_rise = -1.0;
  realtime a_moved_at = -1.0;

  always @(a_pins) begin
    if (tb_macro_pkg::reset_done && tb_macro_pkg::pin_check && $realtime != a_rise) begin
      if (a_pins_moved === '0)
        a_moved_at = $realtime;
      a_pins_moved = a_pins_moved | (a_pins ^ a_pins_seen);
    end
    a_pins_seen = a_pins;
  end

  always @(posedge A_CLK) begin
    if (a_pins_moved !== '0 && a_moved_at != $realtime)
      tb_macro_pkg::model_error($sformatf("%m: %s moved at %0t, between clock edges",
                                          tb_macro_pkg::pin_list("A", a_pins_moved, 10, 32),
                                          a_moved_at));
    a_pins_moved = '0;
    a_rise = $realtime;
  end

  // Port B pin moves away from a rising clock edge, judged at the next edge, so that a move
  // in the edge's own time step passes in whichever order the simulator runs the two
  wire [90:0] b_pins = {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BIST_EN, B_BIST_MEN,
                       B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN};
  logic [90:0] b_pins_seen;
  logic [90:0] b_pins_moved = '0;
  realtime b_rise = -1.0;
  realtime b_moved_at = -1.0;

  always @(b_pins) begin
    if (tb_macro_pkg::reset_done && tb_macro_pkg::pin_check && $realtime != b_rise) begin
      if (b_pins_moved === '0)
        b_moved_at = $realtime;
      b_pins_moved = b_pins_moved | (b_pins ^ b_pins_seen);
    end
    b_pins_seen = b_pins;
  end

  always @(posedge B_CLK) begin
    if (b_pins_moved !== '0 && b_moved_at != $realtime)
      tb_macro_pkg::model_error($sformatf("%m: %s moved at %0t, between clock edges",
                                          tb_macro_pkg::pin_list("B", b_pins_moved, 10, 32),
                                          b_moved_at));
    b_pins_moved = '0;
    b_rise = $realtime;
  end

  // No enable in the cycles around a BIST_EN change
  tb_bist_guard #(.PINS(45)) u_guard_a (
    .clock(A_CLK),
    .bist_clock(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .enables(A_MEN || A_BIST_MEN),
    .bist_pins({A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN})
  );

  tb_bist_guard #(.PINS(45)) u_guard_b (
    .clock(B_CLK),
    .bist_clock(B_BIST_CLK),
    .bist_en(B_BIST_EN),
    .enables(B_MEN || B_BIST_MEN),
    .bist_pins({B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN})
  );

endmodule
