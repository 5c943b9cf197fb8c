// Lane with its clock pin delayed, so that the scan shift check sees the lanes' clocks apart
`timescale 1ns / 1ps
`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

module iqc_lane_skewed
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::LANE_SCAN_CHAINS;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bin_valid,
  input  logic                        bin_frame_start,
  input  logic [INDEX_WIDTH-1:0]      bin_index,
  input  logic [31:0]                 bin_data,
  input  logic [31:0]                 bin_image,
  input  logic                        bin_tap,
  output logic                        res_valid,
  output logic                        res_frame_start,
  output logic [31:0]                 res_data,
  output logic                        tap_valid,
  output logic [31:0]                 tap_bin,
  output logic [31:0]                 tap_result,
  input  logic                        tbl_valid,
  input  logic                        tbl_write,
  input  logic [1:0]                  tbl_select,
  input  logic [INDEX_WIDTH-1:0]      tbl_index,
  input  logic [31:0]                 tbl_wdata,
  output logic                        tbl_rvalid,
  output logic [31:0]                 tbl_rdata,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [2:0]                  bist_fail,
  input  logic                        cfg_bypass,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Set by the bench before the clocks start
  realtime skew = 0.0;
  logic lane_clk = 1'b0;

  always @(clk)
    lane_clk <= #(skew) clk;

  `IQC_LANE u_cells (
    .clk(lane_clk),
    .*
  );

endmodule
