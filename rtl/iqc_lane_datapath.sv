// Correction arithmetic of one lane: y = A x + B conj(v), rounded and saturated, then the spur stage.
// x and its image v wait two cycles for the table words read at edge 4. Edge 6 holds the eight products,
// edge 7 the A and B halves of each sum, edge 8 y, and edge 9 z, or x itself in bypass. x and y also
// leave at edge 8 for the tap registers.
module iqc_lane_datapath
  import iqc_pkg::IMAGE_COEF_WIDTH;
(
  input  logic                          clk,
  input  logic                          bypass,

  input  logic [31:0]                   bin,
  input  logic [31:0]                   image,

  input  logic [31:0]                   a_word,
  input  logic [2*IMAGE_COEF_WIDTH-1:0] b_coefficients,
  input  logic [29:0]                   spur_vector,
  input  logic                          spur_blank,

  output logic [31:0]                   bin_result,
  output logic [31:0]                   result,
  output logic [31:0]                   corrected
);

  localparam int W = IMAGE_COEF_WIDTH;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Edges 4 and 5: align with the table words
  logic [31:0] bin_sampled;
  logic [31:0] image_sampled;
  logic [31:0] bin_captured;
  logic [31:0] image_captured;

  always_ff @(posedge clk) begin
    bin_sampled <= bin;
    image_sampled <= image;
    bin_captured <= bin_sampled;
    image_captured <= image_sampled;
  end

  // Operands
  logic signed [15:0] x_r;
  logic signed [15:0] x_i;
  logic signed [15:0] v_r;
  logic signed [15:0] v_i;
  logic signed [15:0] a_r;
  logic signed [15:0] a_i;
  logic signed [W-1:0] b_r;
  logic signed [W-1:0] b_i;

  assign x_r = bin_captured[15:0];
  assign x_i = bin_captured[31:16];
  assign v_r = image_captured[15:0];
  assign v_i = image_captured[31:16];
  assign a_r = a_word[15:0];
  assign a_i = a_word[31:16];
  assign b_r = b_coefficients[W-1:0];
  assign b_i = b_coefficients[2*W-1:W];

  // Edge 6: products
  logic signed [31:0] ar_xr;
  logic signed [31:0] ai_xi;
  logic signed [31:0] ar_xi;
  logic signed [31:0] ai_xr;
  logic signed [W+15:0] br_vr;
  logic signed [W+15:0] bi_vi;
  logic signed [W+15:0] bi_vr;
  logic signed [W+15:0] br_vi;

  always_ff @(posedge clk) begin
    ar_xr <= a_r * x_r;
    ai_xi <= a_i * x_i;
    ar_xi <= a_r * x_i;
    ai_xr <= a_i * x_r;
    br_vr <= b_r * v_r;
    bi_vi <= b_i * v_i;
    bi_vr <= b_i * v_r;
    br_vi <= b_r * v_i;
  end

  // Edge 7: A and B halves of each sum
  logic signed [32:0] a_sum_r;
  logic signed [32:0] a_sum_i;
  logic signed [W+16:0] b_sum_r;
  logic signed [W+16:0] b_sum_i;

  always_ff @(posedge clk) begin
    a_sum_r <= ar_xr - ai_xi;
    a_sum_i <= ar_xi + ai_xr;
    b_sum_r <= br_vr + bi_vi;
    b_sum_i <= bi_vr - br_vi;
  end

  // Edge 8: round half up, scale by 2^-14 and saturate
  logic signed [33:0] sum_r;
  logic signed [33:0] sum_i;

  assign sum_r = 34'(a_sum_r) + 34'(b_sum_r) + 34'sd8192;
  assign sum_i = 34'(a_sum_i) + 34'(b_sum_i) + 34'sd8192;

  always_ff @(posedge clk) begin
    result <= {saturate(20'(sum_i >>> 14)), saturate(20'(sum_r >>> 14))};
  end

  // Spur word and x follow the arithmetic
  logic [29:0] spur_product;
  logic [29:0] spur_merge;
  logic [29:0] spur_result;
  logic blank_product;
  logic blank_merge;
  logic blank_result;
  logic [31:0] bin_product;
  logic [31:0] bin_merge;

  always_ff @(posedge clk) begin
    spur_product <= spur_vector;
    spur_merge <= spur_product;
    spur_result <= spur_merge;
    blank_product <= spur_blank;
    blank_merge <= blank_product;
    blank_result <= blank_merge;
    bin_product <= bin_captured;
    bin_merge <= bin_product;
    bin_result <= bin_merge;
  end

  // Edge 9: spur subtract or blank
  logic signed [15:0] y_r;
  logic signed [15:0] y_i;
  logic signed [14:0] s_r;
  logic signed [14:0] s_i;
  logic signed [19:0] difference_r;
  logic signed [19:0] difference_i;

  assign y_r = result[15:0];
  assign y_i = result[31:16];
  assign s_r = spur_result[14:0];
  assign s_i = spur_result[29:15];
  assign difference_r = 20'(y_r) - 20'(s_r);
  assign difference_i = 20'(y_i) - 20'(s_i);

  always_ff @(posedge clk) begin
    if (bypass) begin
      corrected <= bin_result;
    end else if (blank_result) begin
      corrected <= '0;
    end else begin
      corrected <= {saturate(difference_i), saturate(difference_r)};
    end
  end

endmodule
