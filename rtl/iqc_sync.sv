// Two-flop synchronizer of one level
module iqc_sync (
  input  logic clk,
  input  logic level,
  output logic synced
);

  logic first;

  always_ff @(posedge clk) begin
    first <= level;
    synced <= first;
  end

endmodule
