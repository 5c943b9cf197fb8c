// March comparator of one macro with a sticky fail flag
module iqc_march_check #(
  parameter int DATA_WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic [PORTS-1:0]            compare,
  input  logic [DATA_WIDTH-1:0]       expected,
  input  logic [PORTS*DATA_WIDTH-1:0] data,
  output logic                        fail
);

  logic [PORTS-1:0] mismatch;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      mismatch[p] = compare[p] && data[p*DATA_WIDTH +: DATA_WIDTH] != expected;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
