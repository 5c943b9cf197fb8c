// Reset register chain with synchronous release. The first CLEARED stages are cleared at once by
// reset_in_n and the rest take the assertion on a clock edge.
module iqc_reset_sync #(
  parameter int STAGES = 2,
  parameter int CLEARED = STAGES
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic [STAGES-1:0] stage;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic previous;

    if (i == 0) begin : g_first
      assign previous = CLEARED > 0 ? 1'b1 : reset_in_n;
    end else begin : g_next
      assign previous = stage[i-1];
    end

    if (i < CLEARED) begin : g_cleared
      always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
          stage[i] <= 1'b0;
        end else begin
          stage[i] <= previous;
        end
      end
    end else begin : g_sampled
      always_ff @(posedge clk) begin
        stage[i] <= previous;
      end
    end
  end

  // In test_mode the reset comes from the pin, so that no scan flop drives one.
  assign reset_out_n = test_mode ? test_reset_n : stage[STAGES-1];

endmodule
