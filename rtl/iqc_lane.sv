// One lane partition: corrects one bin per cycle as y = A x + B conj(v), then subtracts the bin's spur
// vector or blanks it, with a table port and MBIST for its three tables. Every port but clock, reset and
// scan is registered at its pin, and port A and B of every table are driven straight from those registers.
// The south band holds the ports, the datapath and the A table's capture, read-back and MBIST logic, and
// iqc_lane_north the same for the B and spur tables.
// Each product spells out its lane's name, because sign-off finds a hardened level's RTL by module name.
`ifdef IQC_4K
module iqc_lane_4k
`else
module iqc_lane
`endif
  import iqc_pkg::IMAGE_COEF_WIDTH;
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::LANE_SCAN_CHAINS;
  import iqc_pkg::TABLE_A;
  import iqc_pkg::TABLE_B;
  import iqc_pkg::TABLE_SPUR;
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // Beat pipeline clock
  // One gate clocks the input registers, the datapath and res_data. It is
  // open while a beat is anywhere between the pins and res_data, and for the
  // cycle that clears res_data, so every stage loads as it would ungated
  // while beats stream, and all of them hold once the pipeline is empty.
  logic beat_read;
  logic [9:4] beat_valid;
  logic pipeline_busy;
  logic pipeline_clk;

  assign pipeline_busy = bin_valid || beat_read || |beat_valid || res_valid;

  iqc_clock_gate u_pipeline_gate (
    .clk      (clk),
    .enable   (pipeline_busy),
    .scan_en  (scan_en),
    .gated_clk(pipeline_clk)
  );

  // Beat input registers (edge 3)
  logic [INDEX_WIDTH-1:0] beat_index;
  logic [31:0] beat_bin;
  logic [31:0] beat_image;

  always_ff @(posedge pipeline_clk) begin
    beat_index <= bin_index;
    beat_bin <= bin_data;
    beat_image <= bin_image;
  end

  // Port A reads of all three tables (edge 3)
  // The enable register has no reset and loads 0 from the first edge of
  // reset, when rst_n leaves the top's lane reset register, so the enable
  // moves only on clock edges while the flops behind it are cleared after the
  // reset tree.
  always_ff @(posedge clk) begin
    beat_read <= bin_valid && rst_n;
  end

  // Beat markers, indexed by the edge that loads them
  logic [9:3] beat_start;
  logic [8:3] beat_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_start <= '0;
      beat_tap <= '0;
    end else begin
      beat_valid <= {beat_valid[8:4], beat_read};
      beat_start <= {beat_start[8:3], bin_frame_start};
      beat_tap <= {beat_tap[7:3], bin_tap};
    end
  end

  // Table port input registers, decoded per table
  logic table_valid;
  logic [2:0] table_enable;
  logic table_write;
  logic [INDEX_WIDTH-1:0] table_index;
  logic [31:0] table_wdata;

  // No reset, so that an access that the top has granted reaches the macro pins even when the
  // lane enters reset behind it
  always_ff @(posedge clk) begin
    table_valid <= tbl_valid;
    table_enable[0] <= tbl_valid && tbl_select == TABLE_A;
    table_enable[1] <= tbl_valid && tbl_select == TABLE_B;
    table_enable[2] <= tbl_valid && tbl_select == TABLE_SPUR;
    table_write <= tbl_write;
    table_index <= tbl_index;
    table_wdata <= tbl_wdata;
  end

  // Static and test-control input registers
  logic bypass;
  logic bist_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b1;
      bist_request <= 1'b0;
    end else begin
      bypass <= cfg_bypass;
      bist_request <= bist_start;
    end
  end

  // BIST pins of the A table
  logic bist_en;
  logic [1:0] bist_men;
  logic [1:0] bist_wen;
  logic [1:0] bist_ren;
  logic [1:0][INDEX_WIDTH-1:0] bist_addr;
  logic [1:0][31:0] bist_din;

  // A table
  logic [31:0] a_beat_dout;
  logic [31:0] a_table_dout;

  iqc_sram_2p u_table_a (
    .clk        (clk),
    .a_men      (beat_read),
    .a_wen      (1'b0),
    .a_ren      (1'b1),
    .a_addr     (beat_index),
    .a_din      ('0),
    .a_dout     (a_beat_dout),
    .b_men      (table_enable[0]),
    .b_wen      (table_write),
    .b_ren      (!table_write),
    .b_addr     (table_index),
    .b_din      (table_wdata),
    .b_dout     (a_table_dout),
    .bist_en    (bist_en),
    .a_bist_men (bist_men[0]),
    .a_bist_wen (bist_wen[0]),
    .a_bist_ren (bist_ren[0]),
    .a_bist_addr(bist_addr[0]),
    .a_bist_din (bist_din[0]),
    .b_bist_men (bist_men[1]),
    .b_bist_wen (bist_wen[1]),
    .b_bist_ren (bist_ren[1]),
    .b_bist_addr(bist_addr[1]),
    .b_bist_din (bist_din[1])
  );

  // A table capture flops (edge 5)
  // The table word's gate opens on a table read, and also for a whole MBIST
  // run and in test_mode, because the comparators read these flops and scan
  // capture must load them with 0.
  logic [31:0] a_beat_word;
  logic [31:0] a_table_word;
  logic south_busy;
  logic a_read_sampled;
  logic a_table_clk;

  iqc_clock_gate u_a_table_gate (
    .clk      (clk),
    .enable   (a_read_sampled | south_busy | test_mode),
    .scan_en  (scan_en),
    .gated_clk(a_table_clk)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_a_beat (
    .clk      (clk),
    .test_mode(test_mode),
    .sram_data(a_beat_dout),
    .data     (a_beat_word)
  );

  iqc_read_capture #(.WIDTH(32)) u_capture_a_table (
    .clk      (a_table_clk),
    .test_mode(test_mode),
    .sram_data(a_table_dout),
    .data     (a_table_word)
  );

  // A table MBIST
  logic south_done;
  logic south_fail;

  iqc_lane_bist #(.MACROS(1)) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (bist_request),
    .busy     (south_busy),
    .done     (south_done),
    .fail     (south_fail),
    .capture  ({a_table_word, a_beat_word}),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din)
  );

  // North band
  logic [2*IMAGE_COEF_WIDTH-1:0] b_coefficients;
  logic [29:0] spur_vector;
  logic spur_blank;
  logic [31:0] north_readback;
  logic north_done;
  logic [1:0] north_fail;

  iqc_lane_north u_north (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .beat_read     (beat_read),
    .beat_index    (beat_index),
    .b_enable      (table_enable[1]),
    .spur_enable   (table_enable[2]),
    .table_write   (table_write),
    .table_index   (table_index),
    .table_wdata   (table_wdata),
    .bist_start    (bist_request),
    .bist_done     (north_done),
    .bist_fail     (north_fail),
    .b_coefficients(b_coefficients),
    .spur_vector   (spur_vector),
    .spur_blank    (spur_blank),
    .readback      (north_readback)
  );

  // Datapath
  logic [31:0] bin_result;
  logic [31:0] result;
  logic [31:0] corrected;

  iqc_lane_datapath u_datapath (
    .clk           (pipeline_clk),
    .bypass        (bypass),
    .bin           (beat_bin),
    .image         (beat_image),
    .a_word        (a_beat_word),
    .b_coefficients(b_coefficients),
    .spur_vector   (spur_vector),
    .spur_blank    (spur_blank),
    .bin_result    (bin_result),
    .result        (result),
    .corrected     (corrected)
  );

  // Tap registers (edge 9)
  // The data registers load on a marked beat and on the cycle after it, which
  // clears them. They are reset, since their gate stays shut until the first
  // marked beat and they must read 0 before it.
  logic tap_marked;
  logic tap_clk;

  assign tap_marked = beat_valid[8] && beat_tap[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= tap_marked;
    end
  end

  iqc_clock_gate u_tap_gate (
    .clk      (clk),
    .enable   (tap_marked | tap_valid),
    .scan_en  (scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_bin <= '0;
      tap_result <= '0;
    end else begin
      tap_bin <= tap_marked ? bin_result : '0;
      tap_result <= tap_marked ? result : '0;
    end
  end

  // Result output registers (edge 10)
  // res_data is reset for the same reason as the tap data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_frame_start <= 1'b0;
    end else begin
      res_valid <= beat_valid[9];
      res_frame_start <= beat_valid[9] && beat_start[9];
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= beat_valid[9] ? corrected : '0;
    end
  end

  // Table read-back, aligned with the capture flops
  logic read_sampled;
  logic read_captured;
  logic a_read_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
      a_read_sampled <= 1'b0;
      a_read_captured <= 1'b0;
    end else begin
      read_sampled <= table_valid && !table_write;
      read_captured <= read_sampled;
      a_read_sampled <= table_enable[0] && !table_write;
      a_read_captured <= a_read_sampled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rvalid <= read_captured;
    end
  end

  always_ff @(posedge clk) begin
    tbl_rdata <= ({32{a_read_captured}} & a_table_word) | north_readback;
  end

  // MBIST result registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= south_done && north_done;
      bist_fail <= {north_fail, south_fail};
    end
  end

endmodule
