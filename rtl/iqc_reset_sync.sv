// Reset register chain with asynchronous assertion and synchronous release
module iqc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage[0] <= 1'b1;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // In test_mode the reset comes from the pin, so that no scan flop drives one.
  assign reset_out_n = test_mode ? test_reset_n : stage[STAGES-1];

endmodule
