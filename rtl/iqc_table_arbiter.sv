// Sharing of the lanes' table ports between the calibration engine and the register port, and the
// return of their read data. The engine goes first and uses two lanes at once (A of the tone lane, B of
// the image lane). Any access to the index that port A reads in the same cycle, which is the index the
// distributor registers load with it, is held back a cycle. Read data comes back six cycles after the
// access is decided: table register, lane pins, four cycles in the lane, return register.
module iqc_table_arbiter
  import iqc_pkg::LANES;
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::TABLE_A;
  import iqc_pkg::TABLE_B;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              beat_valid,
  input  logic [INDEX_WIDTH-1:0]            beat_index,

  input  logic                              engine_request,
  input  logic                              engine_write,
  input  logic [1:0]                        engine_lane,
  input  logic [INDEX_WIDTH-1:0]            engine_index,
  input  logic [31:0]                       engine_a_data,
  input  logic [31:0]                       engine_b_data,
  output logic                              engine_blocked,
  output logic                              engine_return,
  output logic [31:0]                       return_a_word,
  output logic [31:0]                       return_b_word,

  input  logic                              register_request,
  input  logic                              register_write,
  input  logic [1:0]                        register_lane,
  input  logic [1:0]                        register_select,
  input  logic [INDEX_WIDTH-1:0]            register_index,
  input  logic [31:0]                       register_data,
  output logic                              register_grant,

  output logic [LANES-1:0]                  tbl_valid,
  output logic [LANES-1:0]                  tbl_write,
  output logic [LANES-1:0][1:0]             tbl_select,
  output logic [LANES-1:0][INDEX_WIDTH-1:0] tbl_index,
  output logic [LANES-1:0][31:0]            tbl_wdata,
  input  logic [LANES-1:0][31:0]            tbl_rdata
);

  // Collision with the port A read of the same cycle
  logic engine_go;

  assign engine_blocked = engine_request && beat_valid && engine_index == beat_index;
  assign engine_go = engine_request && !engine_blocked;
  assign register_grant = register_request && !engine_go && !(beat_valid && register_index == beat_index);

  // Table registers towards the lanes
  logic [1:0] image_lane;
  logic [LANES-1:0] access;

  assign image_lane = engine_lane ^ 2'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      access[l] = engine_go ? (2'(l) == engine_lane || 2'(l) == image_lane) : register_grant && 2'(l) == register_lane;
    end
  end

  // A granted access goes on to its table even if the core enters reset behind it, because the
  // register port may already have acknowledged it. These flops have no reset for that reason.
  // rst_n, which leaves its register on a clock edge, stops any access from the first edge of
  // reset, while the requesters' state is still being cleared behind the reset tree.
  always_ff @(posedge clk) begin
    tbl_valid <= rst_n ? access : '0;
  end

  // Command fields, gated by lane
  logic [LANES-1:0] table_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_table
    iqc_clock_gate u_gate (
      .clk      (clk),
      .enable   (access[l]),
      .scan_en  (scan_en),
      .gated_clk(table_clk[l])
    );

    logic write;
    logic [1:0] select;
    logic [INDEX_WIDTH-1:0] index;
    logic [31:0] data;

    always_ff @(posedge table_clk[l]) begin
      if (engine_go) begin
        write <= engine_write;
        select <= 2'(l) == engine_lane ? TABLE_A : TABLE_B;
        index <= engine_index;
        data <= 2'(l) == engine_lane ? engine_a_data : engine_b_data;
      end else begin
        write <= register_write;
        select <= register_select;
        index <= register_index;
        data <= register_data;
      end
    end

    assign tbl_write[l] = write;
    assign tbl_select[l] = select;
    assign tbl_index[l] = index;
    assign tbl_wdata[l] = data;
  end

  // Return tracking
  localparam int RETURN_DELAY = 6;

  logic [RETURN_DELAY-1:0] engine_read;
  logic [RETURN_DELAY-2:0] register_read;
  logic [1:0] read_lane [RETURN_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read <= '0;
      register_read <= '0;
    end else begin
      engine_read <= {engine_read[RETURN_DELAY-2:0], engine_go && !engine_write};
      register_read <= {register_read[RETURN_DELAY-3:0], register_grant && !register_write};
    end
  end

  // Read lane pipeline
  logic read_start;
  logic read_clk;

  assign read_start = (engine_go && !engine_write) || (register_grant && !register_write);

  iqc_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read_start || |engine_read[RETURN_DELAY-3:0] || |register_read[RETURN_DELAY-3:0]),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_lane[0] <= engine_go ? engine_lane : register_lane;
    for (int i = 1; i < RETURN_DELAY - 1; i++) begin
      read_lane[i] <= read_lane[i-1];
    end
  end

  // Return registers: the first lane of the access, and its pair
  logic [1:0] return_lane;
  logic return_clk;

  assign return_lane = read_lane[RETURN_DELAY-2];

  iqc_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (engine_read[RETURN_DELAY-2] || register_read[RETURN_DELAY-2]),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_a_word <= tbl_rdata[return_lane];
    return_b_word <= tbl_rdata[return_lane ^ 2'd1];
  end

  assign engine_return = engine_read[RETURN_DELAY-1];

endmodule
