// Behavioural model of the kit's 2P 512x32 SRAM, with the bench's checks and faults
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];
  string name;

  // Unwritten words read as X, or as random data in a two-state simulator
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < 512; i++)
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
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Fail bit of this macro, known once its signature has been written
  int id = -1;

  function automatic logic [31:0] stuck(input logic [8:0] address, input logic [31:0] data);
    return 32'(tb_macro_pkg::apply_fault(id, tb_macro_pkg::CELL, int'(address), {32'd0, data}));
  endfunction

  function automatic logic [31:0] port_output(input tb_macro_pkg::fault_t kind,
                                              input logic [8:0] address, input logic [31:0] data);
    return 32'(tb_macro_pkg::apply_fault(id, kind, int'(address), {32'd0, data}));
  endfunction

  task automatic signature(input logic [31:0] data);
    if (data[31:4] == tb_macro_pkg::SIGNATURE) begin
      id = int'(data[3:0]);
      tb_macro_pkg::register_owner(name, data);
      if (id < 15 && tb_macro_pkg::preload_enable[id])
        for (int i = 0; i < 512; i++)
          memory[i] <= tb_macro_pkg::preload[id][i][31:0];
    end
  endtask

  // March C- order on the BIST ports: every word of port A, then of port B, one operation at a time
  localparam int PORT_STEPS = 10 * 512;
  localparam int RUN_STEPS = 2 * PORT_STEPS;

  int march_step = 0;
  bit march_active = 1'b0;
  bit march_wrong = 1'b0;
  logic en_previous = 1'b0;
  int lead_edges = 0;
  int tail_edges = 0;

  task automatic march_check(input int port, input logic [8:0] address, input logic wen,
                             input logic ren, input logic [31:0] din);
    int expected_address;
    bit write;
    bit value;
    tb_macro_pkg::march_operation(march_step % PORT_STEPS, 512, expected_address, write, value);
    if (!march_wrong && !march_active) begin
      tb_macro_pkg::model_error($sformatf("%m: BIST operation with no rising BIST_EN before it"));
      march_wrong = 1'b1;
    end
    if (!march_wrong && (march_step >= RUN_STEPS || port != march_step / PORT_STEPS
                         || int'(address) != expected_address || wen !== write
                         || ren !== !write || write && din !== {32{value}})) begin
      tb_macro_pkg::model_error($sformatf(
          "%m: BIST operation %0d is port %0d word %0d wen %b ren %b data %h, not %s%0d at %0d",
          march_step, port, address, wen, ren, din, write ? "w" : "r", value, expected_address));
      march_wrong = 1'b1;
    end
    march_step++;
  endtask

  // A run starts at a rising BIST_EN after the bench's first reset, and counts once BIST_EN
  // falls after every operation. A short one is an error unless the bench cut it with rst_n on
  // purpose.
  always @(A_BIST_EN) begin
    if (en_previous === 1'b0 && A_BIST_EN === 1'b1 && tb_macro_pkg::reset_done) begin
      march_step = 0;
      march_active = 1'b1;
      march_wrong = 1'b0;
      lead_edges = 0;
      tail_edges = 0;
    end else if (en_previous === 1'b1 && A_BIST_EN === 1'b0 && march_active) begin
      march_active = 1'b0;
      if (march_step == RUN_STEPS && !march_wrong) begin
        if (id >= 0 && id < 15)
          tb_macro_pkg::march_runs[id]++;
        if (lead_edges != 1 || tail_edges != 1)
          tb_macro_pkg::model_error($sformatf(
              "%m: %0d idle edges after BIST_EN rose and %0d before it fell, not 1 and 1",
              lead_edges, tail_edges));
      end else if (!tb_macro_pkg::abort_allowed) begin
        tb_macro_pkg::model_error($sformatf("%m: BIST_EN fell after %0d of %0d March C- operations",
                                            march_step, RUN_STEPS));
      end
    end
    en_previous = A_BIST_EN;
  end

  // BIST_EN frames the operations with exactly one idle edge on each side
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && march_active) begin
      if (A_BIST_MEN || B_BIST_MEN)
        tail_edges = 0;
      else if (march_step == 0)
        lead_edges++;
      else
        tail_edges++;
    end
  end

  // Same-word accesses of the two ports in one edge
  realtime a_time = -1.0;
  realtime b_time = -1.0;
  logic a_access;
  logic b_access;
  logic [8:0] a_word;
  logic [8:0] b_word;

  always @(posedge a_clock) begin
    logic [31:0] data;
    a_time = $realtime;
    a_access = a_men && (a_wen || a_ren);
    a_word = a_addr;
    if (tb_macro_pkg::reset_done && a_access && b_access && b_time == a_time && b_word == a_word)
      tb_macro_pkg::model_error($sformatf("%m: ports A and B access word %0d in one cycle",
                                          a_word));
    if (A_BIST_EN && a_men && tb_macro_pkg::reset_done)
      march_check(0, a_addr, a_wen, a_ren, a_din);
    if (a_men && a_wen) begin
      data = stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      memory[a_addr] <= data;
      if (a_ren)
        A_DOUT <= port_output(tb_macro_pkg::PORT_A_OUTPUT, a_addr, data);
      if (!A_BIST_EN) begin
        signature(a_din);
        tb_macro_pkg::log_write(id, int'(a_addr), {32'd0, data}, $realtime);
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= port_output(tb_macro_pkg::PORT_A_OUTPUT, a_addr,
                             stuck(a_addr, memory[a_addr]));
    end
  end

  always @(posedge b_clock) begin
    logic [31:0] data;
    b_time = $realtime;
    b_access = b_men && (b_wen || b_ren);
    b_word = b_addr;
    if (tb_macro_pkg::reset_done && a_access && b_access && b_time == a_time && b_word == a_word)
      tb_macro_pkg::model_error($sformatf("%m: ports A and B access word %0d in one cycle",
                                          b_word));
    if (B_BIST_EN && b_men && tb_macro_pkg::reset_done)
      march_check(1, b_addr, b_wen, b_ren, b_din);
    if (b_men && b_wen) begin
      data = stuck(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
      memory[b_addr] <= data;
      if (b_ren)
        B_DOUT <= port_output(tb_macro_pkg::PORT_B_OUTPUT, b_addr, data);
      if (!B_BIST_EN) begin
        signature(b_din);
        tb_macro_pkg::log_write(id, int'(b_addr), {32'd0, data}, $realtime);
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= port_output(tb_macro_pkg::PORT_B_OUTPUT, b_addr,
                             stuck(b_addr, memory[b_addr]));
    end
  end

  // Port A pin moves away from a rising clock edge, judged at the next edge, so that a move
  // in the edge's own time step passes in whichever order the simulator runs the two
  wire [88:0] a_pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_EN, A_BIST_MEN,
                       A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN};
  logic [88:0] a_pins_seen;
  logic [88:0] a_pins_moved = '0;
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
                                          tb_macro_pkg::pin_list("A", a_pins_moved, 9, 32),
                                          a_moved_at));
    a_pins_moved = '0;
    a_rise = $realtime;
  end

  // Port B pin moves away from a rising clock edge, judged at the next edge, so that a move
  // in the edge's own time step passes in whichever order the simulator runs the two
  wire [88:0] b_pins = {B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BIST_EN, B_BIST_MEN,
                       B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN};
  logic [88:0] b_pins_seen;
  logic [88:0] b_pins_moved = '0;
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
                                          tb_macro_pkg::pin_list("B", b_pins_moved, 9, 32),
                                          b_moved_at));
    b_pins_moved = '0;
    b_rise = $realtime;
  end

  // No enable in the cycles around a BIST_EN change
  tb_bist_guard #(.PINS(44)) u_guard_a (
    .clock(A_CLK),
    .bist_clock(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .enables(A_MEN || A_BIST_MEN),
    .bist_pins({A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN})
  );

  tb_bist_guard #(.PINS(44)) u_guard_b (
    .clock(B_CLK),
    .bist_clock(B_BIST_CLK),
    .bist_en(B_BIST_EN),
    .enables(B_MEN || B_BIST_MEN),
    .bist_pins({B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN})
  );

endmodule
