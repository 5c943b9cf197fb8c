// 2P 1024x32 SRAM model of the netlist checks: a plain memory with an optional stuck cell, or read
// data that is unknown in every cycle
`include "netlist_sram_timing.svh"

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

  logic [31:0] memory [1024];
  logic [31:0] a_data;
  logic [31:0] b_data;
  string name;

  initial begin
    name = $sformatf("%m");
    netlist_macro_pkg::instances.push_back(name);
  end

  assign A_DOUT = netlist_macro_pkg::unknown_outputs ? 'x : a_data;
  assign B_DOUT = netlist_macro_pkg::unknown_outputs ? 'x : b_data;

  function automatic logic [31:0] stuck(input logic [9:0] address, input logic [31:0] data, input bit read);
    if (netlist_macro_pkg::port_fault == 0 && netlist_macro_pkg::is_target(name) &&
        int'(address) == netlist_macro_pkg::stuck_address &&
        netlist_macro_pkg::stuck_shows(read))
      data[netlist_macro_pkg::stuck_bit % 32] = netlist_macro_pkg::stuck_value;
    return data;
  endfunction

  // Faults of one port (netlist_macro_pkg::port_fault): port 0 is A, 1 is B
  function automatic bit port_armed(input int kind, input int port);
    return netlist_macro_pkg::port_fault == kind + port && netlist_macro_pkg::is_target(name);
  endfunction

  function automatic logic [31:0] port_read(input int port, input logic [31:0] data);
    if (port_armed(1, port))
      data[netlist_macro_pkg::stuck_bit % 32] = netlist_macro_pkg::stuck_value;
    return data;
  endfunction

  function automatic logic [9:0] port_address(input int port, input logic [9:0] address);
    if (port_armed(3, port))
      address[netlist_macro_pkg::stuck_bit % 10] = netlist_macro_pkg::stuck_value;
    return address;
  endfunction

  task automatic port_couple(input int port, input logic [9:0] address);
    int victim;
    victim = netlist_macro_pkg::stuck_address + 1;
    if (port_armed(5, port) && int'(address) == netlist_macro_pkg::stuck_address && victim < 1024)
      memory[victim][netlist_macro_pkg::stuck_bit % 32] <= ~memory[victim][netlist_macro_pkg::stuck_bit % 32];
  endtask

  // Access conditions of the timing checks, under the names that the SDF gives them
  wire A_RW_ACCESS = A_MEN && (A_WEN || A_REN);
  wire A_W_ACCESS = A_MEN && A_WEN;
  wire A_BIST_RW_ACCESS = A_BIST_MEN && (A_BIST_WEN || A_BIST_REN);
  wire A_BIST_W_ACCESS = A_BIST_MEN && A_BIST_WEN;
  wire B_RW_ACCESS = B_MEN && (B_WEN || B_REN);
  wire B_W_ACCESS = B_MEN && B_WEN;
  wire B_BIST_RW_ACCESS = B_BIST_MEN && (B_BIST_WEN || B_BIST_REN);
  wire B_BIST_W_ACCESS = B_BIST_MEN && B_BIST_WEN;

  // Port selection
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  a_addr = port_address(0, A_BIST_EN ? A_BIST_ADDR : A_ADDR);
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [9:0]  b_addr = port_address(1, B_BIST_EN ? B_BIST_ADDR : B_ADDR);
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  always @(posedge a_clock) begin
    logic [31:0] data;
    if (a_men && a_wen) begin
      data = stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm), 1'b0);
      memory[a_addr] <= data;
      port_couple(0, a_addr);
      if (a_ren)
        a_data <= port_read(0, data);
    end else if (a_men && a_ren) begin
      a_data <= port_read(0, stuck(a_addr, memory[a_addr], 1'b1));
    end
  end

  always @(posedge b_clock) begin
    logic [31:0] data;
    if (b_men && b_wen) begin
      data = stuck(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm), 1'b0);
      memory[b_addr] <= data;
      port_couple(1, b_addr);
      if (b_ren)
        b_data <= port_read(1, data);
    end else if (b_men && b_ren) begin
      b_data <= port_read(1, stuck(b_addr, memory[b_addr], 1'b1));
    end
  end

  // Read paths and checks, annotated from the SDF. The read path from the BIST clock pin takes
  // the functional pin's figures, which the SDF writer copies.
  specify
    `SRAM_PORT_TIMING(A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT, A_RW_ACCESS, A_W_ACCESS)
    `SRAM_PORT_TIMING(A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_DOUT, A_BIST_RW_ACCESS, A_BIST_W_ACCESS)
    `SRAM_PORT_TIMING(B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_DOUT, B_RW_ACCESS, B_W_ACCESS)
    `SRAM_PORT_TIMING(B_BIST_CLK, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, B_DOUT, B_BIST_RW_ACCESS, B_BIST_W_ACCESS)
  endspecify

endmodule
