`include "iqc_product.svh"

// Maribo-IQC shared sizes and codes
package iqc_pkg;

  // Sizing
  parameter int IMAGE_COEF_WIDTH = 14;
  parameter int LANE_SCAN_CHAINS = 12;
  parameter int TOP_SCAN_CHAINS = 4;
  parameter int SCAN_CHAINS = LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Frame and tables
  parameter int LANES = 4;
  parameter int FFT_POINTS = `IQC_FFT_POINTS;
  parameter int BEATS = FFT_POINTS / LANES;
  parameter int INDEX_WIDTH = $clog2(BEATS);
  parameter int BIN_WIDTH = $clog2(FFT_POINTS);
  parameter int TONES = 64;

  // Lane table select on tbl_select
  parameter logic [1:0] TABLE_A = 2'd0;
  parameter logic [1:0] TABLE_B = 2'd1;
  parameter logic [1:0] TABLE_SPUR = 2'd2;

  // Register addresses
  parameter logic [11:0] ADDR_ID = 12'h000;
  parameter logic [11:0] ADDR_CTRL = 12'h001;
  parameter logic [11:0] ADDR_STATUS = 12'h002;
  parameter logic [11:0] ADDR_TONE_COUNT = 12'h003;
  parameter logic [11:0] ADDR_CAL_COUNT = 12'h004;
  parameter logic [11:0] ADDR_MBIST_CTRL = 12'h005;
  parameter logic [11:0] ADDR_MBIST_STATUS = 12'h006;
  parameter logic [11:0] ADDR_TBL_SELECT = 12'h008;
  parameter logic [11:0] ADDR_TBL_INDEX = 12'h009;
  parameter logic [11:0] ADDR_TBL_DATA = 12'h00A;

  // Identification. The base product is at version 2 from release 1.5 (specification section Frame
  // errors), and the 4K product has a code of its own, so software can tell the table depth.
  parameter logic [15:0] ID_CODE = FFT_POINTS == 4096 ? 16'h4934 : 16'h4951;
  parameter logic [7:0] ID_VERSION = FFT_POINTS == 4096 ? 8'h03 : 8'h02;

  // Table window selects of the 64x64 macros
  parameter logic [3:0] SELECT_REFERENCE = 4'd3;
  parameter logic [3:0] SELECT_CAPTURE0 = 4'd7;
  parameter logic [3:0] SELECT_CAPTURE1 = 4'd11;

endpackage
