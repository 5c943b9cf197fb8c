`include "iqc_product.svh"

// Maribo-IQC top level: four correction lanes between the input distributor and the output register,
// with the tone matcher, capture buffer and calibration engine that keep their A and B tables current,
// the register port with indirect access to every table, and the MBIST run control.
// Each product spells out its top's name, because sign-off finds a level's RTL by module name.
`ifdef IQC_4K
module maribo_iqc_4k
`else
module maribo_iqc
`endif
  import iqc_pkg::LANES;
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::BIN_WIDTH;
  import iqc_pkg::LANE_SCAN_CHAINS;
  import iqc_pkg::SCAN_CHAINS;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_frame_start,
  input  logic [127:0]           in_data,

  output logic                   out_valid,
  output logic                   out_frame_start,
  output logic [127:0]           out_data,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   test_mode,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets: one synchronizer, then one register for each lane and one for the top's own clk logic, so
  // that all of them enter and leave reset on the same edge
  logic reset_synced_n;
  logic core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic register_rst_n;

  // Only the first stage is cleared by rst_n, so the logic behind the chain enters reset just after
  // a clock edge and never moves an SRAM pin in the middle of a cycle.
  iqc_reset_sync #(
    .STAGES (2),
    .CLEARED(1)
  ) u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (reset_synced_n)
  );

  iqc_reset_sync #(
    .STAGES (1),
    .CLEARED(0)
  ) u_core_reset (
    .clk         (clk),
    .reset_in_n  (reset_synced_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (core_rst_n)
  );

  iqc_reset_sync #(
    .STAGES (1),
    .CLEARED(0)
  ) u_lane0_reset (
    .clk         (clk),
    .reset_in_n  (reset_synced_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (lane_rst_n[0])
  );

  iqc_reset_sync #(
    .STAGES (1),
    .CLEARED(0)
  ) u_lane1_reset (
    .clk         (clk),
    .reset_in_n  (reset_synced_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (lane_rst_n[1])
  );

  iqc_reset_sync #(
    .STAGES (1),
    .CLEARED(0)
  ) u_lane2_reset (
    .clk         (clk),
    .reset_in_n  (reset_synced_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (lane_rst_n[2])
  );

  iqc_reset_sync #(
    .STAGES (1),
    .CLEARED(0)
  ) u_lane3_reset (
    .clk         (clk),
    .reset_in_n  (reset_synced_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (lane_rst_n[3])
  );

  iqc_reset_sync #(.STAGES(2)) u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_out_n (register_rst_n)
  );

  // Register port, reg_clk side
  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic core_ack;
  logic core_busy;
  logic [31:0] core_rdata;

  iqc_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_rdata     (core_rdata)
  );

  // Register port, clk side, and the register file
  logic bypass;
  logic cal_enable;
  logic [3:0] mu_shift;
  logic [6:0] tone_count;
  logic locked;
  logic frame_slip;
  logic cal_active;
  logic overflow;
  logic update_done;
  logic mbist_busy;
  logic mbist_done;
  logic [14:0] mbist_fail;
  logic mbist_start;
  logic lane_request;
  logic lane_write;
  logic [1:0] lane_number;
  logic [1:0] lane_select;
  logic [INDEX_WIDTH-1:0] lane_index;
  logic [31:0] lane_data;
  logic lane_grant;
  logic [31:0] return_a_word;
  logic [31:0] return_b_word;
  logic wide_request;
  logic wide_write;
  logic [1:0] wide_table;
  logic [5:0] wide_row;
  logic [63:0] wide_data;
  logic wide_grant;
  logic [63:0] reference_data;
  logic [63:0] capture_data0;
  logic [63:0] capture_data1;
  logic snoop_write;
  logic [1:0] snoop_row;
  logic [BIN_WIDTH-1:0] snoop_bin;

  iqc_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_rdata     (core_rdata),
    .bypass         (bypass),
    .cal_enable     (cal_enable),
    .mu_shift       (mu_shift),
    .tone_count     (tone_count),
    .locked         (locked),
    .frame_slip     (frame_slip),
    .cal_active     (cal_active),
    .overflow_event (overflow),
    .update_done    (update_done),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_start    (mbist_start),
    .lane_request   (lane_request),
    .lane_write     (lane_write),
    .lane_number    (lane_number),
    .lane_select    (lane_select),
    .lane_index     (lane_index),
    .lane_data      (lane_data),
    .lane_grant     (lane_grant),
    .lane_word      (return_a_word),
    .wide_request   (wide_request),
    .wide_write     (wide_write),
    .wide_table     (wide_table),
    .wide_row       (wide_row),
    .wide_data      (wide_data),
    .wide_grant     (wide_grant),
    .reference_data (reference_data),
    .capture_data0  (capture_data0),
    .capture_data1  (capture_data1),
    .snoop_write    (snoop_write),
    .snoop_row      (snoop_row),
    .snoop_bin      (snoop_bin)
  );

  // Input register, beat index and distributor registers (edges 1 and 2)
  logic beat_valid;
  logic beat_zero;
  logic [INDEX_WIDTH-1:0] beat_index;
  logic [LANES-1:0] mark;
  logic [LANES-1:0] bin_valid;
  logic [LANES-1:0] bin_frame_start;
  logic [LANES-1:0][INDEX_WIDTH-1:0] bin_index;
  logic [LANES-1:0][31:0] bin_data;
  logic [LANES-1:0][31:0] bin_image;
  logic [LANES-1:0] bin_tap;

  iqc_distributor u_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_frame_start (in_frame_start),
    .in_data        (in_data),
    .stop           (mbist_busy),
    .unlock         (mbist_start),
    .locked         (locked),
    .frame_slip     (frame_slip),
    .beat_valid     (beat_valid),
    .beat_zero      (beat_zero),
    .beat_index     (beat_index),
    .mark           (mark),
    .bin_valid      (bin_valid),
    .bin_frame_start(bin_frame_start),
    .bin_index      (bin_index),
    .bin_data       (bin_data),
    .bin_image      (bin_image),
    .bin_tap        (bin_tap)
  );

  // Tone matcher
  logic prefetch_read;
  logic [5:0] prefetch_row;
  logic tone;
  logic [1:0] tone_lane;
  logic [5:0] tone_entry;

  iqc_matcher u_matcher (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stop         (mbist_busy),
    .beat_valid   (beat_valid),
    .beat_zero    (beat_zero),
    .beat_index   (beat_index),
    .cal_enable   (cal_enable),
    .tone_count   (tone_count),
    .snoop_write  (snoop_write),
    .snoop_row    (snoop_row),
    .snoop_bin    (snoop_bin),
    .prefetch_read(prefetch_read),
    .prefetch_row (prefetch_row),
    .reference_bin(reference_data[BIN_WIDTH-1:0]),
    .mark         (mark),
    .tone         (tone),
    .tone_lane    (tone_lane),
    .tone_entry   (tone_entry),
    .cal_active   (cal_active)
  );

  // Capture buffer
  logic [LANES-1:0][31:0] tap_bin;
  logic [LANES-1:0][31:0] tap_result;
  logic capture_write;
  logic [5:0] capture_row;
  logic [63:0] capture_word0;
  logic [63:0] capture_word1;
  logic record_waiting;
  logic [5:0] record_row;
  logic record_read;

  iqc_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stop          (mbist_busy),
    .empty         (mbist_start),
    .tone          (tone),
    .tone_index    (beat_index),
    .tone_lane     (tone_lane),
    .tone_entry    (tone_entry),
    .tap_bin       (tap_bin),
    .tap_result    (tap_result),
    .capture_write (capture_write),
    .capture_row   (capture_row),
    .capture_word0 (capture_word0),
    .capture_word1 (capture_word1),
    .overflow      (overflow),
    .record_waiting(record_waiting),
    .record_row    (record_row),
    .record_read   (record_read)
  );

  // Calibration engine
  logic tone_read;
  logic [5:0] tone_row;
  logic engine_request;
  logic engine_write;
  logic [1:0] engine_lane;
  logic [INDEX_WIDTH-1:0] engine_index;
  logic [31:0] engine_a_data;
  logic [31:0] engine_b_data;
  logic engine_blocked;
  logic engine_return;
  logic engine_idle;

  iqc_engine u_engine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stop          (mbist_busy),
    .mu_shift      (mu_shift),
    .record_waiting(record_waiting),
    .capture_busy  (capture_write),
    .record_read   (record_read),
    .capture_data0 (capture_data0),
    .capture_data1 (capture_data1),
    .reference_busy(prefetch_read),
    .reference_read(tone_read),
    .reference_row (tone_row),
    .reference_tone(reference_data[63:32]),
    .table_request (engine_request),
    .table_write   (engine_write),
    .table_lane    (engine_lane),
    .table_index   (engine_index),
    .table_a_data  (engine_a_data),
    .table_b_data  (engine_b_data),
    .table_blocked (engine_blocked),
    .table_return  (engine_return),
    .return_a_word (return_a_word),
    .return_b_word (return_b_word),
    .update_done   (update_done),
    .idle          (engine_idle)
  );

  // Lane table ports
  logic [LANES-1:0] tbl_valid;
  logic [LANES-1:0] tbl_write;
  logic [LANES-1:0][1:0] tbl_select;
  logic [LANES-1:0][INDEX_WIDTH-1:0] tbl_index;
  logic [LANES-1:0][31:0] tbl_wdata;
  logic [LANES-1:0][31:0] tbl_rdata;

  iqc_table_arbiter u_table_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .engine_request  (engine_request),
    .engine_write    (engine_write),
    .engine_lane     (engine_lane),
    .engine_index    (engine_index),
    .engine_a_data   (engine_a_data),
    .engine_b_data   (engine_b_data),
    .engine_blocked  (engine_blocked),
    .engine_return   (engine_return),
    .return_a_word   (return_a_word),
    .return_b_word   (return_b_word),
    .register_request(lane_request),
    .register_write  (lane_write),
    .register_lane   (lane_number),
    .register_select (lane_select),
    .register_index  (lane_index),
    .register_data   (lane_data),
    .register_grant  (lane_grant),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_select      (tbl_select),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata)
  );

  // Reference list and capture macros with their MBIST controller
  logic bist_start;
  logic top_bist_done;
  logic [2:0] top_bist_fail;

  iqc_wide_tables u_wide_tables (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .prefetch_read   (prefetch_read),
    .prefetch_row    (prefetch_row),
    .tone_read       (tone_read),
    .tone_row        (tone_row),
    .capture_write   (capture_write),
    .capture_row     (capture_row),
    .capture_word0   (capture_word0),
    .capture_word1   (capture_word1),
    .record_read     (record_read),
    .record_row      (record_row),
    .register_request(wide_request),
    .register_write  (wide_write),
    .register_table  (wide_table),
    .register_row    (wide_row),
    .register_data   (wide_data),
    .register_grant  (wide_grant),
    .reference_data  (reference_data),
    .capture_data0   (capture_data0),
    .capture_data1   (capture_data1),
    .bist_start      (bist_start),
    .bist_done       (top_bist_done),
    .bist_fail       (top_bist_fail)
  );

  // MBIST run control
  logic [LANES-1:0] lane_bist_done;
  logic [LANES-1:0][2:0] lane_bist_fail;

  iqc_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (mbist_start),
    .engine_idle(engine_idle),
    .busy       (mbist_busy),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_start (bist_start),
    .lane_done  (lane_bist_done),
    .lane_fail  (lane_bist_fail),
    .top_done   (top_bist_done),
    .top_fail   (top_bist_fail)
  );

  // Lanes, scan segments chained from lane 0 to lane 3
  logic [LANES-1:0][31:0] res_data;
  // Lanes 1 to 3 repeat lane 0's markers, the taps are timed by the matcher, and lane 3's scan outputs
  // are joined by the flow.
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0] res_frame_start;
  logic [LANES-1:0] tap_valid;
  logic [LANES-1:0] tbl_rvalid;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  `IQC_LANE u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .bin_valid      (bin_valid[0]),
    .bin_frame_start(bin_frame_start[0]),
    .bin_index      (bin_index[0]),
    .bin_data       (bin_data[0]),
    .bin_image      (bin_image[0]),
    .bin_tap        (bin_tap[0]),
    .res_valid      (res_valid[0]),
    .res_frame_start(res_frame_start[0]),
    .res_data       (res_data[0]),
    .tap_valid      (tap_valid[0]),
    .tap_bin        (tap_bin[0]),
    .tap_result     (tap_result[0]),
    .tbl_valid      (tbl_valid[0]),
    .tbl_write      (tbl_write[0]),
    .tbl_select     (tbl_select[0]),
    .tbl_index      (tbl_index[0]),
    .tbl_wdata      (tbl_wdata[0]),
    .tbl_rvalid     (tbl_rvalid[0]),
    .tbl_rdata      (tbl_rdata[0]),
    .bist_start     (bist_start),
    .bist_done      (lane_bist_done[0]),
    .bist_fail      (lane_bist_fail[0]),
    .cfg_bypass     (bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_CHAINS-1:0]),
    .scan_out       (lane_scan_out[0])
  );

  `IQC_LANE u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .bin_valid      (bin_valid[1]),
    .bin_frame_start(bin_frame_start[1]),
    .bin_index      (bin_index[1]),
    .bin_data       (bin_data[1]),
    .bin_image      (bin_image[1]),
    .bin_tap        (bin_tap[1]),
    .res_valid      (res_valid[1]),
    .res_frame_start(res_frame_start[1]),
    .res_data       (res_data[1]),
    .tap_valid      (tap_valid[1]),
    .tap_bin        (tap_bin[1]),
    .tap_result     (tap_result[1]),
    .tbl_valid      (tbl_valid[1]),
    .tbl_write      (tbl_write[1]),
    .tbl_select     (tbl_select[1]),
    .tbl_index      (tbl_index[1]),
    .tbl_wdata      (tbl_wdata[1]),
    .tbl_rvalid     (tbl_rvalid[1]),
    .tbl_rdata      (tbl_rdata[1]),
    .bist_start     (bist_start),
    .bist_done      (lane_bist_done[1]),
    .bist_fail      (lane_bist_fail[1]),
    .cfg_bypass     (bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_out[0]),
    .scan_out       (lane_scan_out[1])
  );

  `IQC_LANE u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .bin_valid      (bin_valid[2]),
    .bin_frame_start(bin_frame_start[2]),
    .bin_index      (bin_index[2]),
    .bin_data       (bin_data[2]),
    .bin_image      (bin_image[2]),
    .bin_tap        (bin_tap[2]),
    .res_valid      (res_valid[2]),
    .res_frame_start(res_frame_start[2]),
    .res_data       (res_data[2]),
    .tap_valid      (tap_valid[2]),
    .tap_bin        (tap_bin[2]),
    .tap_result     (tap_result[2]),
    .tbl_valid      (tbl_valid[2]),
    .tbl_write      (tbl_write[2]),
    .tbl_select     (tbl_select[2]),
    .tbl_index      (tbl_index[2]),
    .tbl_wdata      (tbl_wdata[2]),
    .tbl_rvalid     (tbl_rvalid[2]),
    .tbl_rdata      (tbl_rdata[2]),
    .bist_start     (bist_start),
    .bist_done      (lane_bist_done[2]),
    .bist_fail      (lane_bist_fail[2]),
    .cfg_bypass     (bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_out[1]),
    .scan_out       (lane_scan_out[2])
  );

  `IQC_LANE u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .bin_valid      (bin_valid[3]),
    .bin_frame_start(bin_frame_start[3]),
    .bin_index      (bin_index[3]),
    .bin_data       (bin_data[3]),
    .bin_image      (bin_image[3]),
    .bin_tap        (bin_tap[3]),
    .res_valid      (res_valid[3]),
    .res_frame_start(res_frame_start[3]),
    .res_data       (res_data[3]),
    .tap_valid      (tap_valid[3]),
    .tap_bin        (tap_bin[3]),
    .tap_result     (tap_result[3]),
    .tbl_valid      (tbl_valid[3]),
    .tbl_write      (tbl_write[3]),
    .tbl_select     (tbl_select[3]),
    .tbl_index      (tbl_index[3]),
    .tbl_wdata      (tbl_wdata[3]),
    .tbl_rvalid     (tbl_rvalid[3]),
    .tbl_rdata      (tbl_rdata[3]),
    .bist_start     (bist_start),
    .bist_done      (lane_bist_done[3]),
    .bist_fail      (lane_bist_fail[3]),
    .cfg_bypass     (bypass),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (lane_scan_out[2]),
    .scan_out       (lane_scan_out[3])
  );

  // Scan chains are stitched by the flow, which puts one flop before every scan_out pin.
  assign scan_out = '0;

  // Output register (edge 11), fed straight from the lane output registers. It loads on a new beat
  // and in the cycle after the last one, which clears it, because the lanes' res_data is 0 without
  // res_valid.
  logic output_clk;

  iqc_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (res_valid[0] || out_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_frame_start <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= res_valid[0];
      out_frame_start <= res_frame_start[0];
      out_data <= res_data;
    end
  end

endmodule
