# The arbiter's access register loaded again as the core enters reset, which drops a write granted
# in the same edge
s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge clk or negedge rst_n) begin/
