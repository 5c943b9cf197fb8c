// Behavioural model of the kit's 1P 64x64 SRAM, with the bench's checks and fault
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

  function automatic logic [63:0] stuck(input logic [5:0] address, input logic [63:0] data);
    if (tb_macro_pkg::fault_instance == name && int'(address) == tb_macro_pkg::fault_address)
      data[tb_macro_pkg::fault_bit % 64] = tb_macro_pkg::fault_value;
    return data;
  endfunction

  always @(posedge a_clock) begin
    logic [63:0] data;
    int id;
    if (a_men && a_wen) begin
      data = stuck(a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm));
      memory[a_addr] <= data;
      if (a_ren)
        A_DOUT <= data;
      if (!A_BIST_EN && a_din[31:4] == tb_macro_pkg::SIGNATURE) begin
        id = int'(a_din[3:0]);
        tb_macro_pkg::register_owner(name, a_din[31:0]);
        if (id < 15 && tb_macro_pkg::preload_enable[id])
          for (int i = 0; i < 64; i++)
            memory[i] <= tb_macro_pkg::preload[id][i];
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= stuck(a_addr, memory[a_addr]);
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
