// Bench-side arithmetic of the specification: correction, spur stage, tone placement, LMS step

// The RTL's package has usually read the product header already, and the include path is then
// not needed.
`ifndef IQC_PRODUCT_SVH
`include "iqc_product.svh"
`endif

package tb_iqc_pkg;

  localparam int W = iqc_pkg::IMAGE_COEF_WIDTH;

  // Sizes that follow from the FFT size
  localparam int FRAME_POINTS = `IQC_FFT_POINTS;
  localparam int FRAME_BEATS = FRAME_POINTS / 4;
  localparam int NYQUIST_BIN = FRAME_POINTS / 2;
  localparam int INDEX_BITS = $clog2(FRAME_BEATS);
  localparam int BIN_BITS = $clog2(FRAME_POINTS);

  // ID register of each product
  localparam logic [31:0] ID_WORD = {FRAME_POINTS == 4096 ? 24'h4934_03 : 24'h4951_02, 8'(W)};

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  function automatic longint satw(input longint value);
    longint high;
    high = (longint'(1) << (W - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint part(input logic [31:0] word, input int low, input int bits);
    longint value;
    value = longint'((word >> low) & ((32'd1 << bits) - 1));
    if (value >= (longint'(1) << (bits - 1)))
      value -= longint'(1) << bits;
    return value;
  endfunction

  function automatic logic [31:0] pack(input longint real_part, input longint imag_part);
    return {16'(imag_part), 16'(real_part)};
  endfunction

  // Result before the spur stage
  function automatic logic [31:0] correct(input logic [31:0] x, input logic [31:0] v,
                                          input logic [31:0] a, input logic [31:0] b);
    longint p_r;
    longint p_i;
    p_r = part(a, 0, 16) * part(x, 0, 16) - part(a, 16, 16) * part(x, 16, 16)
        + part(b, 0, W) * part(v, 0, 16) + part(b, 16, W) * part(v, 16, 16);
    p_i = part(a, 0, 16) * part(x, 16, 16) + part(a, 16, 16) * part(x, 0, 16)
        + part(b, 16, W) * part(v, 0, 16) - part(b, 0, W) * part(v, 16, 16);
    return {sat16((p_i + 8192) >>> 14), sat16((p_r + 8192) >>> 14)};
  endfunction

  function automatic logic [31:0] spur_stage(input logic [31:0] y, input logic [31:0] s);
    if (s[31])
      return '0;
    return {sat16(part(y, 16, 16) - part(s, 15, 15)), sat16(part(y, 0, 16) - part(s, 0, 15))};
  endfunction

  function automatic int image_slot(input int lane, input int index);
    if (index == 0 && lane < 2)
      return lane;
    return lane ^ 1;
  endfunction

  // Tone lane of bin k (-1 for bin 0 and the Nyquist bin) and its beat index
  function automatic void tone_place(input int k, output int lane, output int index);
    k = k & (FRAME_POINTS - 1);
    if (k == 0 || k == NYQUIST_BIN) begin
      lane = -1;
      index = 0;
    end else if (k < NYQUIST_BIN) begin
      lane = (k % 2 == 0) ? 0 : 2;
      index = k / 2;
    end else begin
      lane = (k % 2 == 0) ? 1 : 3;
      index = (k % 2 == 0) ? (FRAME_POINTS - k) / 2 : (FRAME_POINTS - 1 - k) / 2;
    end
  endfunction

  function automatic int tone_bin(input int lane, input int index);
    case (lane)
      0: return 2 * index;
      1: return FRAME_POINTS - 2 * index;
      2: return 2 * index + 1;
      default: return FRAME_POINTS - 1 - 2 * index;
    endcase
  endfunction

  // Dither register
  function automatic logic [31:0] lfsr_next(input logic [31:0] r);
    return {r[30:0], r[31] ^ r[21] ^ r[1] ^ r[0]};
  endfunction

  function automatic logic [31:0] reverse(input logic [31:0] r);
    logic [31:0] out;
    for (int i = 0; i < 32; i++)
      out[i] = r[31 - i];
    return out;
  endfunction

  function automatic longint modulo(input logic [31:0] value, input int shift);
    return longint'(value) & ((longint'(1) << shift) - 1);
  endfunction

  // One LMS step: new A of the tone lane and new B of the image lane
  function automatic void lms(input logic [31:0] a, input logic [31:0] b, input logic [31:0] x,
                              input logic [31:0] y, input logic [31:0] u, input logic [31:0] t,
                              input int mu_shift, input logic [31:0] r,
                              output logic [31:0] new_a, output logic [31:0] new_b);
    longint e_r;
    longint e_i;
    longint ga_r;
    longint ga_i;
    longint gb_r;
    longint gb_i;
    longint d0;
    longint d1;
    longint d2;
    longint d3;
    int shift;
    logic [31:0] rev;
    shift = 16 + mu_shift;
    rev = reverse(r);
    d0 = modulo(r, shift);
    d1 = modulo({r[15:0], r[31:16]}, shift);
    d2 = modulo(rev, shift);
    d3 = modulo({rev[15:0], rev[31:16]}, shift);
    e_r = part(t, 0, 16) - part(y, 0, 16);
    e_i = part(t, 16, 16) - part(y, 16, 16);
    ga_r = e_r * part(x, 0, 16) + e_i * part(x, 16, 16);
    ga_i = e_i * part(x, 0, 16) - e_r * part(x, 16, 16);
    gb_r = part(u, 0, 16) * part(x, 0, 16) - part(u, 16, 16) * part(x, 16, 16);
    gb_i = part(u, 0, 16) * part(x, 16, 16) + part(u, 16, 16) * part(x, 0, 16);
    new_a = {sat16(part(a, 16, 16) + ((ga_i + d1) >>> shift)),
             sat16(part(a, 0, 16) + ((ga_r + d0) >>> shift))};
    new_b = pack(satw(part(b, 0, W) - ((gb_r + d2) >>> shift)),
                 satw(part(b, 16, W) - ((gb_i + d3) >>> shift)));
  endfunction

endpackage
