// Behavioural model of the kit's 1P 64x64 SRAM, with the bench's checks and faults
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [64];
  string name;

  // Unwritten words read as X, or as random data in a two-state simulator
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i < 64; i++)
`ifdef VERILATOR
      memory[i] = {$urandom, $urandom};
`else
      memory[i] = 'x;
`endif
  end

  // Port selection
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // Fail bit of this macro, known once its signature has been written
  int id = -1;

  function automatic logic [63:0] stuck(input logic [5:0] address, input logic [63:0] data);
    return tb_macro_pkg::apply_fault(id, tb_macro_pkg::CELL, int'(address), data);
  endfunction

  function automatic logic [63:0] port_output(input logic [5:0] address, input logic [63:0] data);
    return tb_macro_pkg::apply_fault(id, tb_macro_pkg::PORT_A_OUTPUT, int'(address), data);
  endfunction

  // March C- order on the BIST port, one operation at a time
  localparam int RUN_STEPS = 10 * 64;

  int march_step = 0;
  bit march_active = 1'b0;
  bit march_wrong = 1'b0;
  logic en_previous = 1'b0;
  int lead_edges = 0;
  int tail_edges = 0;

  task automatic march_check(input logic [5:0] address, input logic wen, input logic ren,
                             input logic [63:0] din);
    int expected_address;
    bit write;
    bit value;
    tb_macro_pkg::march_operation(march_step % RUN_STEPS, 64, expected_address, write, value);
    if (!march_wrong && !march_active) begin
      $error("%m: BIST operation with no rising BIST_EN before it");
      march_wrong = 1'b1;
    end
    if (!march_wrong && (march_step >= RUN_STEPS
                         || int'(address) != expected_address || wen !== write
                         || ren !== !write || write && din !== {64{value}})) begin
      $error("%m: BIST operation %0d is word %0d wen %b ren %b data %h, not %s%0d at word %0d",
             march_step, address, wen, ren, din, write ? "w" : "r", value, expected_address);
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
          $error("%m: %0d idle edges after BIST_EN rose and %0d before it fell, not 1 and 1",
                 lead_edges, tail_edges);
      end else if (!tb_macro_pkg::abort_allowed) begin
        $error("%m: BIST_EN fell after %0d of %0d March C- operations", march_step, RUN_STEPS);
      end
    end
    en_previous = A_BIST_EN;
  end

  // BIST_EN frames the operations with exactly one idle edge on each side
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1 && march_active) begin
      if (A_BIST_MEN)
        tail_edges = 0;
      else if (march_step == 0)
        lead_edges++;
      else
        tail_edges++;
    end
  end

  always @(posedge a_clock) begin
    logic [63:0] data;
    if (A_BIST_EN && a_men && tb_macro_pkg::reset_done)
      march_check(a_addr, a_wen, a_ren, a_din);
    if (a_men && a_wen) begin
      data = stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      memory[a_addr] <= data;
      if (a_ren)
        A_DOUT <= port_output(a_addr, data);
      if (!A_BIST_EN && a_din[31:4] == tb_macro_pkg::SIGNATURE) begin
        id = int'(a_din[3:0]);
        tb_macro_pkg::register_owner(name, a_din[31:0]);
        if (id < 15 && tb_macro_pkg::preload_enable[id])
          for (int i = 0; i < 64; i++)
            memory[i] <= tb_macro_pkg::preload[id][i];
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= port_output(a_addr, stuck(a_addr, memory[a_addr]));
    end
  end

  // No enable in the cycles around a BIST_EN change
  tb_bist_guard u_guard (
    .clock(A_CLK),
    .bist_clock(A_BIST_CLK),
    .bist_en(A_BIST_EN),
    .enables(A_MEN || A_BIST_MEN)
  );

endmodule
