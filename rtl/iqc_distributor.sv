// Input register with the beat index, and the distributor register of every lane. A beat is forwarded
// once a frame start has been seen since reset or MBIST, and never during an MBIST run. Lane l takes
// slot l as its bin and the other slot of its pair as the image, except that lanes 0 and 1 take their
// own slot in every beat with index 0 (DC and Nyquist are their own images).
module iqc_distributor
  import iqc_pkg::LANES;
  import iqc_pkg::INDEX_WIDTH;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              in_valid,
  input  logic                              in_frame_start,
  input  logic [127:0]                      in_data,

  input  logic                              stop,
  input  logic                              unlock,
  output logic                              locked,
  output logic                              frame_slip,

  output logic                              beat_valid,
  output logic                              beat_zero,
  output logic [INDEX_WIDTH-1:0]            beat_index,

  input  logic [LANES-1:0]                  mark,

  output logic [LANES-1:0]                  bin_valid,
  output logic [LANES-1:0]                  bin_frame_start,
  output logic [LANES-1:0][INDEX_WIDTH-1:0] bin_index,
  output logic [LANES-1:0][31:0]            bin_data,
  output logic [LANES-1:0][31:0]            bin_image,
  output logic [LANES-1:0]                  bin_tap
);

  // Input register and beat index (edge 1)
  logic forward;
  logic beat_start;
  logic [127:0] beat_data;

  assign forward = in_valid && !stop && (in_frame_start || locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_zero <= 1'b0;
      beat_index <= '0;
    end else begin
      if (unlock) begin
        locked <= 1'b0;
      end else if (forward) begin
        locked <= 1'b1;
      end
      beat_valid <= forward;
      beat_start <= forward && in_frame_start;
      beat_zero <= forward && (in_frame_start || beat_index == '1);
      if (forward) begin
        beat_index <= in_frame_start ? '0 : beat_index + 1'b1;
      end
    end
  end

  logic input_clk;

  iqc_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= in_data;
  end

  // Frame slip, for STATUS.frame_error from release 1.5 (specification section Frame errors). A
  // forwarded beat while locked whose frame start disagrees with the index wrapping to 0.
  assign frame_slip = forward && locked && (in_frame_start ^ (beat_index == '1));

  // Distributor registers (edge 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= '0;
      bin_frame_start <= '0;
      bin_tap <= '0;
    end else begin
      bin_valid <= {LANES{beat_valid}};
      bin_frame_start <= {LANES{beat_start}};
      bin_tap <= mark;
    end
  end

  // Distributor registers, one gate per lane
  logic [LANES-1:0] lane_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (beat_valid),
      .scan_en  (scan_en),
      .gated_clk(lane_clk[l])
    );

    logic [INDEX_WIDTH-1:0] index;
    logic [31:0] data;
    logic [31:0] image;

    always_ff @(posedge lane_clk[l]) begin
      index <= beat_index;
      data <= beat_data[32*l +: 32];
      if (l < 2 && beat_zero) begin
        image <= beat_data[32*l +: 32];
      end else begin
        image <= beat_data[32*(l^1) +: 32];
      end
    end

    assign bin_index[l] = index;
    assign bin_data[l] = data;
    assign bin_image[l] = image;
  end

endmodule
