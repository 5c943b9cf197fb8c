// MBIST run control. A start stops the matcher, the engine and the input, waits until the engine has
// finished the tones in flight and every table port has been idle long enough, then raises bist_start
// to the four lane controllers and the top controller together. When all have finished it takes their
// fail bits, drops bist_start and waits for their done levels to fall before traffic may resume. The
// fail bits read as 0 until done is set, so that a status read during the run never shows a result.
module iqc_mbist
  import iqc_pkg::LANES;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  engine_idle,
  output logic                  busy,
  output logic                  done,
  output logic [14:0]           fail,

  output logic                  bist_start,
  input  logic [LANES-1:0]      lane_done,
  input  logic [LANES-1:0][2:0] lane_fail,
  input  logic                  top_done,
  input  logic [2:0]            top_fail
);

  // The last beat and table access reach the macros within four cycles, so eight idle cycles leave a margin
  // before BIST_EN rises.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] count;
  logic [14:0] fail_found;

  // Lane results, registered at the lanes' pins
  logic [LANES-1:0] lane_done_seen;
  logic [LANES-1:0][2:0] lane_fail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done_seen <= '0;
      lane_fail_seen <= '0;
    end else begin
      lane_done_seen <= lane_done;
      lane_fail_seen <= lane_fail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      fail_found <= '0;
      bist_start <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            count <= '0;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end
        DRAIN: begin
          if (!engine_idle) begin
            count <= '0;
          end else if (count == DRAIN_CYCLES) begin
            state <= RUN;
            bist_start <= 1'b1;
          end else begin
            count <= count + 4'd1;
          end
        end
        RUN: begin
          if (&lane_done_seen && top_done) begin
            state <= FINISH;
            bist_start <= 1'b0;
            fail_found <= {top_fail, lane_fail_seen[3], lane_fail_seen[2], lane_fail_seen[1], lane_fail_seen[0]};
          end
        end
        FINISH: begin
          if (lane_done_seen == '0 && !top_done) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Results are shown together with done
  assign fail = done ? fail_found : '0;

endmodule
