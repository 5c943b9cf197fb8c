// Frame window of the workload run, beside the locked bench
`timescale 1ns / 1ps

module frames_monitor;

  // Level names of the product
`ifdef IQC_4K
  localparam string TOP = "maribo_iqc_4k";
  localparam string LANE = "iqc_lane_4k";
`else
  localparam string TOP = "maribo_iqc";
  localparam string LANE = "iqc_lane";
`endif

  // Each signal is sampled half a cycle away from its change, to avoid racing the netlist: the
  // bench drives the top's inputs at falling edges, the top drives the lanes' inputs and every
  // output at rising edges. A window runs from the rising edge that opens the cycle of the first
  // beat with its frame start to the one that closes the last cycle with a valid result.
  realtime rise = 0.0;
  realtime top_from = -1.0;
  realtime top_to = -1.0;
  realtime lane_from = -1.0;
  realtime lane_to = -1.0;
  bit top_out = 1'b0;
  bit lane_out = 1'b0;

  // Top pins
  always @(posedge maribo_iqc_tb.clk) begin
    if (top_from < 0.0 && maribo_iqc_tb.in_valid === 1'b1 && maribo_iqc_tb.in_frame_start === 1'b1)
      top_from = rise;
    if (top_out)
      top_to = $realtime;
    if (lane_out)
      lane_to = $realtime;
    rise = $realtime;
  end

  // Lane 0 pins and the top's outputs
  always @(negedge maribo_iqc_tb.clk) begin
    if (lane_from < 0.0 && maribo_iqc_tb.dut.u_lane0.bin_valid === 1'b1
        && maribo_iqc_tb.dut.u_lane0.bin_frame_start === 1'b1)
      lane_from = rise;
    top_out = top_from >= 0.0 && maribo_iqc_tb.out_valid === 1'b1;
    lane_out = lane_from >= 0.0 && maribo_iqc_tb.dut.u_lane0.res_valid === 1'b1;
  end

  final begin
    $display("WINDOW %s %.3f %.3f", TOP, top_from, top_to);
    $display("WINDOW %s %.3f %.3f", LANE, lane_from, lane_to);
    $display("WINDOW end %.3f", $realtime);
  end

endmodule
