// Register port, reg_clk side. It accepts a four-phase request into flops that hold the fields for the
// core, raises a request level towards the core and completes the transfer when the core's acknowledge
// comes back. After its reset it accepts nothing until the core's busy level has been seen low for four
// consecutive cycles, so that the acknowledge of a request cut off by the reset is never taken for a new one.
module iqc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,

  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  // Core levels into reg_clk
  logic ack_seen;
  logic busy_seen;

  iqc_sync u_ack_sync (
    .clk   (reg_clk),
    .level (core_ack),
    .synced(ack_seen)
  );

  iqc_sync u_busy_sync (
    .clk   (reg_clk),
    .level (core_busy),
    .synced(busy_seen)
  );

  // Idle wait after reset
  logic [3:0] busy_history;
  logic ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      busy_history <= '1;
      ready <= 1'b0;
    end else if (!ready) begin
      busy_history <= {busy_history[2:0], busy_seen};
      ready <= busy_history == '0;
    end
  end

  // Handshake
  logic accept;

  assign accept = ready && reg_req && !request && !reg_ack && !ack_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end
      if (request && ack_seen) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
      if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= '0;
      end
    end
  end

  // Held fields
  logic held_clk;

  iqc_clock_gate u_held_gate (
    .clk      (reg_clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

endmodule
