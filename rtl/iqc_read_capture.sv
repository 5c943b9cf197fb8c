// Read-data capture flops at the SRAM pins
module iqc_read_capture #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] sram_data,
  output logic [WIDTH-1:0] data
);

  // The macro outputs are unknown in scan capture, so test_mode forces every flop to load 0.
  always_ff @(posedge clk) begin
    data <= sram_data & ~{WIDTH{test_mode}};
  end

endmodule
