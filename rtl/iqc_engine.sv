// The calibration engine runs one LMS step per captured tone, A += mu e conj(x) on the tone lane and
// B -= mu y_image x on the image lane, with LFSR dither on the rounding. Two tones are in flight on a
// six-cycle schedule, the new one reading its record, tone, A and B, the old one writing A and B back,
// and four shared stages (operands, partial products, sum with dither, shift) serve the product pairs of
// both tones with two multipliers. The schedule stands still while a port it needs is taken, and data
// already in flight is caught on arrival. A new tone that names the old tone's words reads them only
// after the old tone's write, which stretches the round by two cycles.
module iqc_engine
  import iqc_pkg::IMAGE_COEF_WIDTH;
  import iqc_pkg::INDEX_WIDTH;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   stop,
  input  logic [3:0]             mu_shift,

  input  logic                   record_waiting,
  input  logic                   capture_busy,
  output logic                   record_read,
  input  logic [63:0]            capture_data0,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            capture_data1,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                   reference_busy,
  output logic                   reference_read,
  output logic [5:0]             reference_row,
  input  logic [31:0]            reference_tone,

  output logic                   table_request,
  output logic                   table_write,
  output logic [1:0]             table_lane,
  output logic [INDEX_WIDTH-1:0] table_index,
  output logic [31:0]            table_a_data,
  output logic [31:0]            table_b_data,
  input  logic                   table_blocked,
  input  logic                   table_return,
  input  logic [31:0]            return_a_word,
  input  logic [31:0]            return_b_word,

  output logic                   update_done,
  output logic                   idle
);

  localparam int W = IMAGE_COEF_WIDTH;

  // Schedule state
  logic [2:0] phase;
  logic new_valid;
  logic old_valid;
  logic start;
  logic same_word;
  logic late_read;
  logic waiting;
  logic new_read;
  logic freeze;
  logic advance;
  logic active;
  logic schedule_step;

  assign start = phase == 3'd0 && record_waiting && !capture_busy && !stop;
  assign idle = !new_valid && !old_valid;

  // The engine's own clock runs only while it has work. The data banks below are gated on clk itself,
  // with this condition in their enables where the load condition does not imply it, to avoid gates in
  // series.
  logic engine_clk;

  assign active = new_valid || old_valid || (record_waiting && !stop);

  iqc_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (active),
    .scan_en  (scan_en),
    .gated_clk(engine_clk)
  );

  // Port requests of the current phase. A late read goes out in the round after its write, from
  // phase 0 on, and is retried without a stall when the collision rule holds it back.
  assign record_read = start;
  assign reference_read = phase == 3'd3 && new_valid && !reference_busy;
  assign new_read = phase == 3'd4 && new_valid && !same_word && !waiting;
  assign table_request = late_read || new_read || (phase == 3'd5 && old_valid);
  assign table_write = phase == 3'd5;
  assign freeze = (phase == 3'd3 && new_valid && reference_busy)
                  || (table_request && table_blocked && !late_read)
                  || waiting;
  assign advance = !freeze;
  assign schedule_step = active && advance;
  assign update_done = phase == 3'd5 && old_valid && advance;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      new_valid <= 1'b0;
      old_valid <= 1'b0;
    end else if (advance) begin
      if (new_valid || old_valid || start) begin
        phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;
      end
      if (phase == 3'd0) begin
        new_valid <= start;
      end
      if (phase == 3'd5) begin
        old_valid <= new_valid;
        new_valid <= 1'b0;
      end
    end
  end

  // Record of the new tone, in the capture flops two cycles after its read
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] u;
  logic [INDEX_WIDTH-1:0] new_index;
  logic [1:0] new_lane;
  logic [5:0] new_entry;
  logic [3:0] new_shift;
  logic record_clk;

  iqc_clock_gate u_record_gate (
    .clk      (clk),
    .enable   (phase == 3'd2 && new_valid),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    x <= capture_data0[31:0];
    y <= capture_data0[63:32];
    u <= capture_data1[31:0];
    new_index <= capture_data1[32 +: INDEX_WIDTH];
    new_lane <= capture_data1[32 + INDEX_WIDTH +: 2];
    new_entry <= capture_data1[32 + INDEX_WIDTH + 2 +: 6];
    new_shift <= mu_shift;
  end

  assign reference_row = new_entry;

  // Old tone's place and step
  logic [INDEX_WIDTH-1:0] old_index;
  logic [1:0] old_lane;
  logic [3:0] old_shift;
  logic old_clk;

  iqc_clock_gate u_old_gate (
    .clk      (clk),
    .enable   (schedule_step && phase == 3'd5),
    .scan_en  (scan_en),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_index <= new_index;
    old_lane <= new_lane;
    old_shift <= new_shift;
  end

  // Read after write on one word. The B word sits in the partner of the A word's lane, so a match of
  // tone lane and index covers both words, and a tone in the partner lane touches neither.
  assign same_word = new_valid && old_valid && new_lane == old_lane && new_index == old_index;

  // The new tone skips its read in phase 4 and becomes old with the read still to make.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_read <= 1'b0;
    end else if (phase == 3'd5 && advance) begin
      late_read <= same_word;
    end else if (late_read && !table_blocked) begin
      late_read <= 1'b0;
    end
  end

  // Error e = t - y, taken when the tone arrives
  logic tone_sampled;
  logic tone_captured;
  logic signed [16:0] arriving_r;
  logic signed [16:0] arriving_i;
  logic signed [16:0] error_r;
  logic signed [16:0] error_i;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_sampled <= 1'b0;
      tone_captured <= 1'b0;
    end else begin
      tone_sampled <= reference_read;
      tone_captured <= tone_sampled;
    end
  end

  assign arriving_r = 17'(signed'(reference_tone[15:0])) - 17'(signed'(y[15:0]));
  assign arriving_i = 17'(signed'(reference_tone[31:16])) - 17'(signed'(y[31:16]));

  logic error_clk;

  iqc_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (tone_captured),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_r <= arriving_r;
    error_i <= arriving_i;
  end

  // Stage use by phase. A tone's arithmetic runs from its GB_r operands in phase 3 to its GA_i shift
  // in phase 3 of the next round, and its new A and B are formed in phase 4 and written in phase 5.
  //
  //   phase       0     1     2     3     4     5
  //   operands    GA_i              GB_r  GB_i  GA_r
  //   products    GA_r  GA_i              GB_r  GB_i
  //   sum         GB_i  GA_r  GA_i              GB_r
  //   shift       GB_r  GB_i  GA_r  GA_i

  // Operands, one cycle ahead of their products
  logic operand_load;
  logic signed [16:0] factor0;
  logic signed [16:0] factor1;
  logic signed [15:0] bin0;
  logic signed [15:0] bin1;
  logic operand_clk;

  assign operand_load = phase == 3'd0 || phase == 3'd3 || phase == 3'd4 || phase == 3'd5;

  iqc_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (schedule_step && operand_load),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  // The tone normally arrives in phase 5, the cycle that takes the GA_r operands, so these come
  // straight from the subtractors while it arrives and from the error registers after a stall.
  always_ff @(posedge operand_clk) begin
    case (phase)
      3'd3: begin
        factor0 <= 17'(signed'(u[15:0]));
        bin0 <= x[15:0];
        factor1 <= 17'(signed'(u[31:16]));
        bin1 <= x[31:16];
      end
      3'd4: begin
        factor0 <= 17'(signed'(u[15:0]));
        bin0 <= x[31:16];
        factor1 <= 17'(signed'(u[31:16]));
        bin1 <= x[15:0];
      end
      3'd5: begin
        factor0 <= tone_captured ? arriving_r : error_r;
        bin0 <= x[15:0];
        factor1 <= tone_captured ? arriving_i : error_i;
        bin1 <= x[31:16];
      end
      default: begin
        factor0 <= error_i;
        bin0 <= x[15:0];
        factor1 <= error_r;
        bin1 <= x[31:16];
      end
    endcase
  end

  // Partial products. Each 17x16 product is formed as two 17x8 parts, the low byte of the bin
  // unsigned, and the sum stage adds the parts up, because a whole product is too deep for one stage.
  logic product_load;
  logic signed [25:0] low0;
  logic signed [25:0] low1;
  logic signed [24:0] high0;
  logic signed [24:0] high1;
  logic product_clk;

  assign product_load = phase == 3'd0 || phase == 3'd1 || phase == 3'd4 || phase == 3'd5;

  iqc_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (schedule_step && product_load),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    low0 <= factor0 * signed'({1'b0, bin0[7:0]});
    high0 <= factor0 * signed'(bin0[15:8]);
    low1 <= factor1 * signed'({1'b0, bin1[7:0]});
    high1 <= factor1 * signed'(bin1[15:8]);
  end

  // Dither and sign for the next cycle's sum, one LFSR value for all four sums of a tone
  logic [31:0] lfsr;
  logic [31:0] reversed;
  logic [3:0] dither_shift;
  logic [31:0] dither_mask;
  logic [31:0] dither_word;
  logic [30:0] dither;
  logic subtract;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = lfsr[31-i];
    end
  end

  assign dither_shift = phase == 3'd4 || phase == 3'd5 ? new_shift : old_shift;
  assign dither_mask = ~(32'hFFFF_FFFF << (5'd16 + {1'b0, dither_shift}));

  always_comb begin
    case (phase)
      3'd4:    dither_word = reversed;
      3'd5:    dither_word = {reversed[15:0], reversed[31:16]};
      3'd0:    dither_word = lfsr;
      default: dither_word = {lfsr[15:0], lfsr[31:16]};
    endcase
  end

  logic dither_clk;

  iqc_clock_gate u_dither_gate (
    .clk      (clk),
    .enable   (schedule_step),
    .scan_en  (scan_en),
    .gated_clk(dither_clk)
  );

  // The mask stops at bit 30 even for the largest shift, so bit 31 is not kept.
  always_ff @(posedge dither_clk) begin
    dither <= 31'(dither_word & dither_mask);
    subtract <= phase == 3'd4 || phase == 3'd1;
  end

  // The LFSR steps once a tone, after the old tone's last sum.
  logic lfsr_clk;

  iqc_clock_gate u_lfsr_gate (
    .clk      (clk),
    .enable   (phase == 3'd2 && old_valid),
    .scan_en  (scan_en),
    .gated_clk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 32'd1;
    end else begin
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
  end

  // Sums of the partial products and the dither
  logic sum_load;
  logic signed [34:0] product0;
  logic signed [34:0] product1;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] gradient;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [18:0] sum;
  logic sum_clk;

  assign sum_load = phase == 3'd0 || phase == 3'd1 || phase == 3'd2 || phase == 3'd5;
  assign product0 = 35'(low0) + (35'(high0) <<< 8);
  assign product1 = 35'(low1) + (35'(high1) <<< 8);

  // Only the bits above the fixed shift of 16 are kept.
  assign gradient = subtract ? product0 - product1 + 35'(dither) : product0 + product1 + 35'(dither);

  iqc_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (schedule_step && sum_load),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= gradient[34:16];
  end

  // Shifts by mu_shift, all of the old tone
  logic signed [18:0] delta;
  logic signed [18:0] delta_a_r;
  logic signed [18:0] delta_a_i;
  logic signed [18:0] delta_b_r;
  logic signed [18:0] delta_b_i;

  logic [3:0] delta_clk;

  assign delta = sum >>> old_shift;

  // Shift results, one gate each
  for (genvar k = 0; k < 4; k++) begin : g_delta_gate
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (schedule_step && phase == 3'(k)),
      .scan_en  (scan_en),
      .gated_clk(delta_clk[k])
    );
  end

  always_ff @(posedge delta_clk[0]) begin
    delta_b_r <= delta;
  end

  always_ff @(posedge delta_clk[1]) begin
    delta_b_i <= delta;
  end

  always_ff @(posedge delta_clk[2]) begin
    delta_a_r <= delta;
  end

  always_ff @(posedge delta_clk[3]) begin
    delta_a_i <= delta;
  end

  // A and B words of the old tone, taken from the return register or held if they came early
  logic held_valid;
  logic [31:0] held_a;
  logic [31:0] held_b;
  logic consume;
  logic [31:0] a_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] b_word;
  // verilator lint_on UNUSEDSIGNAL

  // Words normally arrive by phase 4. After a late read the schedule waits there for them, and the
  // new tone's read waits with it.
  assign waiting = phase == 3'd4 && old_valid && !held_valid && !table_return;
  assign consume = phase == 3'd4 && old_valid && advance;
  assign a_word = held_valid ? held_a : return_a_word;
  assign b_word = held_valid ? held_b : return_b_word;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (consume) begin
      held_valid <= 1'b0;
    end else if (table_return) begin
      held_valid <= 1'b1;
    end
  end

  // Words return only while their tone is old, so the engine's own condition is not needed here.
  logic held_clk;

  iqc_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (table_return && !consume),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_a <= return_a_word;
    held_b <= return_b_word;
  end

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) consume |-> held_valid || table_return);
  assert property (@(posedge clk) disable iff (!rst_n) late_read |-> phase != 3'd5);
  // verilator lint_on SYNCASYNCNET

  // New words, saturated, with the B parts sign-extended into their half words
  function automatic logic [15:0] add_a(input logic [15:0] coefficient, input logic signed [18:0] step);
    logic signed [19:0] total;
    total = 20'(signed'(coefficient)) + 20'(step);
    if (total > 20'sd32767) begin
      add_a = 16'h7FFF;
    end else if (total < -20'sd32768) begin
      add_a = 16'h8000;
    end else begin
      add_a = total[15:0];
    end
  endfunction

  localparam logic signed [19:0] B_HIGH = 20'((1 << (W - 1)) - 1);
  localparam logic signed [19:0] B_LOW = -20'(1 << (W - 1));

  function automatic logic [15:0] subtract_b(input logic [W-1:0] coefficient, input logic signed [18:0] step);
    logic signed [19:0] total;
    total = 20'(signed'(coefficient)) - 20'(step);
    if (total > B_HIGH) begin
      total = B_HIGH;
    end else if (total < B_LOW) begin
      total = B_LOW;
    end
    subtract_b = total[15:0];
  endfunction

  logic [31:0] write_a;
  logic [31:0] write_b;
  logic write_clk;

  iqc_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (consume),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_a <= {add_a(a_word[31:16], delta_a_i), add_a(a_word[15:0], delta_a_r)};
    write_b <= {subtract_b(b_word[16 +: W], delta_b_i), subtract_b(b_word[W-1:0], delta_b_r)};
  end

  // Table accesses: the new tone reads in phase 4, the old tone writes in phase 5 or reads late
  assign table_lane = phase == 3'd5 || late_read ? old_lane : new_lane;
  assign table_index = phase == 3'd5 || late_read ? old_index : new_index;
  assign table_a_data = write_a;
  assign table_b_data = write_b;

endmodule
