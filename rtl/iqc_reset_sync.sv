// Reset register chain with synchronous release, and with asynchronous or synchronous assertion
module iqc_reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  if (ASYNC_ASSERT) begin : g_async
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
  end else begin : g_sync
    // The assertion is sampled too, so the logic behind the chain enters reset just after a
    // clock edge and never in the middle of an SRAM access.
    always_ff @(posedge clk) begin
      stage[0] <= reset_in_n;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // In test_mode the reset comes from the pin, so that no scan flop drives one.
  assign reset_out_n = test_mode ? test_reset_n : stage[STAGES-1];

endmodule
