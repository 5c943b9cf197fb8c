// Register port, clk side, with the register file and the table window. The request level from reg_clk
// is synchronized, its held fields are sampled once, and the access is executed here, a table access
// after waiting for its port and, for a read, for the data. The acknowledge level then follows the request
// down again. The acknowledge, the busy level and the read data have no reset, so a transfer that was
// acknowledged before rst_n fell still completes.
module iqc_registers
  import iqc_pkg::IMAGE_COEF_WIDTH;
  import iqc_pkg::TONES;
  import iqc_pkg::INDEX_WIDTH;
  import iqc_pkg::BIN_WIDTH;
  import iqc_pkg::ADDR_ID;
  import iqc_pkg::ADDR_CTRL;
  import iqc_pkg::ADDR_STATUS;
  import iqc_pkg::ADDR_TONE_COUNT;
  import iqc_pkg::ADDR_CAL_COUNT;
  import iqc_pkg::ADDR_MBIST_CTRL;
  import iqc_pkg::ADDR_MBIST_STATUS;
  import iqc_pkg::ADDR_TBL_SELECT;
  import iqc_pkg::ADDR_TBL_INDEX;
  import iqc_pkg::ADDR_TBL_DATA;
  import iqc_pkg::ID_CODE;
  import iqc_pkg::ID_VERSION;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   request,
  input  logic                   request_write,
  input  logic [11:0]            request_address,
  input  logic [31:0]            request_data,
  output logic                   core_ack,
  output logic                   core_busy,
  output logic [31:0]            core_rdata,

  output logic                   bypass,
  output logic                   cal_enable,
  output logic [3:0]             mu_shift,
  output logic [6:0]             tone_count,

  input  logic                   locked,
  input  logic                   frame_slip,
  input  logic                   cal_active,
  input  logic                   overflow_event,
  input  logic                   update_done,
  input  logic                   mbist_busy,
  input  logic                   mbist_done,
  input  logic [14:0]            mbist_fail,
  output logic                   mbist_start,

  output logic                   lane_request,
  output logic                   lane_write,
  output logic [1:0]             lane_number,
  output logic [1:0]             lane_select,
  output logic [INDEX_WIDTH-1:0] lane_index,
  output logic [31:0]            lane_data,
  input  logic                   lane_grant,
  input  logic [31:0]            lane_word,

  output logic                   wide_request,
  output logic                   wide_write,
  output logic [1:0]             wide_table,
  output logic [5:0]             wide_row,
  output logic [63:0]            wide_data,
  input  logic                   wide_grant,
  input  logic [63:0]            reference_data,
  input  logic [63:0]            capture_data0,
  input  logic [63:0]            capture_data1,

  output logic                   snoop_write,
  output logic [1:0]             snoop_row,
  output logic [BIN_WIDTH-1:0]   snoop_bin
);

  // Request from reg_clk
  logic request_seen;

  iqc_sync u_request_sync (
    .clk   (clk),
    .level (request),
    .synced(request_seen)
  );

  // Access state
  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    LANE,
    WIDE,
    RETURN
  } state_t;

  state_t state;
  logic start;

  assign start = state == IDLE && request_seen && !core_ack;

  // Held fields, sampled once
  logic command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic command_clk;

  iqc_clock_gate u_command_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= request_write;
    command_address <= request_address;
    command_data <= request_data;
  end

  // Table window decode
  logic [3:0] table_select;
  logic [INDEX_WIDTH-1:0] table_index;
  logic table_data;
  logic wide_selected;
  logic none_selected;
  logic high_half;

  assign table_data = command_address == ADDR_TBL_DATA;
  assign wide_selected = table_select[1:0] == 2'd3 && table_select != 4'd15;
  assign none_selected = table_select == 4'd15;
  assign high_half = table_index[0];

  // Completion
  logic execute_done;
  logic lane_done;
  logic wide_done;
  logic return_done;
  logic complete;
  logic [2:0] wait_count;

  assign execute_done = state == EXECUTE
                        && (!table_data || none_selected || (wide_selected && command_write && !high_half));
  assign lane_done = state == LANE && lane_grant && command_write;
  assign wide_done = state == WIDE && wide_grant && command_write;
  assign return_done = state == RETURN && wait_count == '0;
  assign complete = execute_done || lane_done || wide_done || return_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (execute_done) begin
            state <= IDLE;
          end else if (wide_selected) begin
            state <= WIDE;
          end else begin
            state <= LANE;
          end
        end
        LANE: begin
          if (lane_grant) begin
            state <= command_write ? IDLE : RETURN;
            wait_count <= 3'd5;
          end
        end
        WIDE: begin
          if (wide_grant) begin
            state <= command_write ? IDLE : RETURN;
            wait_count <= 3'd1;
          end
        end
        RETURN: begin
          if (wait_count == '0) begin
            state <= IDLE;
          end
          wait_count <= wait_count - 3'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Table ports, held off for the whole MBIST run
  assign lane_request = state == LANE && !mbist_busy;
  assign lane_write = command_write;
  assign lane_number = table_select[3:2];
  assign lane_select = table_select[1:0];
  assign lane_index = table_index;
  assign lane_data = command_data;

  logic [31:0] low_half;

  assign wide_request = state == WIDE && !mbist_busy;
  assign wide_write = command_write;
  assign wide_table = table_select[3:2];
  assign wide_row = table_index[6:1];
  assign wide_data = {command_data, low_half};

  // Register writes
  logic register_write;
  logic [6:0] count_written;
  logic control_clk;
  logic tone_count_clk;

  assign register_write = execute_done && command_write;
  assign count_written = command_data[6:0] > 7'(TONES) ? 7'(TONES) : command_data[6:0];

  iqc_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (register_write && command_address == ADDR_CTRL),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= 1'b1;
      cal_enable <= 1'b0;
      mu_shift <= 4'd4;
    end else begin
      bypass <= command_data[0];
      cal_enable <= command_data[1];
      mu_shift <= command_data[7:4];
    end
  end

  iqc_clock_gate u_tone_count_gate (
    .clk      (clk),
    .enable   (register_write && command_address == ADDR_TONE_COUNT),
    .scan_en  (scan_en),
    .gated_clk(tone_count_clk)
  );

  always_ff @(posedge tone_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_count <= '0;
    end else begin
      tone_count <= count_written;
    end
  end

  assign mbist_start = register_write && command_address == ADDR_MBIST_CTRL && command_data[0] && !mbist_busy;

  // Status and update count
  logic overflow;
  logic overflow_clear;
  logic frame_error;
  logic frame_error_clear;
  logic [15:0] cal_count;

  assign overflow_clear = register_write && command_address == ADDR_STATUS && command_data[2];
  // frame_error from release 1.5 (specification section Frame errors)
  assign frame_error_clear = register_write && command_address == ADDR_STATUS && command_data[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
      if (frame_slip) begin
        frame_error <= 1'b1;
      end else if (frame_error_clear) begin
        frame_error <= 1'b0;
      end
    end
  end

  logic cal_count_clk;

  iqc_clock_gate u_cal_count_gate (
    .clk      (clk),
    .enable   (update_done),
    .scan_en  (scan_en),
    .gated_clk(cal_count_clk)
  );

  always_ff @(posedge cal_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_count <= '0;
    end else begin
      cal_count <= cal_count + 16'd1;
    end
  end

  // Window select and index
  logic [3:0] select_written;
  logic wide_written;
  logic [INDEX_WIDTH-1:0] index_next;
  logic select_write;
  logic index_write;
  logic select_clk;
  logic index_clk;

  assign select_written = command_data[3:0];
  assign wide_written = select_written[1:0] == 2'd3 && select_written != 4'd15;
  assign index_next = wide_selected ? {(INDEX_WIDTH - 7)'(0), table_index[6:0] + 7'd1} : table_index + INDEX_WIDTH'(1);
  assign select_write = register_write && command_address == ADDR_TBL_SELECT;
  assign index_write = register_write && command_address == ADDR_TBL_INDEX;

  iqc_clock_gate u_select_gate (
    .clk      (clk),
    .enable   (select_write),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= '0;
    end else begin
      table_select <= select_written;
    end
  end

  // A select write reaches the index only when it opens a 64x64 table, and a table data access
  // never coincides with a register write to the select or index.
  iqc_clock_gate u_index_gate (
    .clk      (clk),
    .enable   ((select_write && wide_written) || index_write || (complete && table_data)),
    .scan_en  (scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= '0;
    end else if (select_write) begin
      table_index[INDEX_WIDTH-1:7] <= '0;
    end else if (index_write) begin
      table_index <= wide_selected ? {(INDEX_WIDTH - 7)'(0), command_data[6:0]} : command_data[INDEX_WIDTH-1:0];
    end else begin
      table_index <= index_next;
    end
  end

  // Low half of a 64-bit row, written with the next high half
  logic low_half_clk;

  iqc_clock_gate u_low_half_gate (
    .clk      (clk),
    .enable   (register_write && table_data && wide_selected && !high_half),
    .scan_en  (scan_en),
    .gated_clk(low_half_clk)
  );

  always_ff @(posedge low_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= command_data;
    end
  end

  // Reference entries 0 to 2 for the matcher
  assign snoop_write = wide_done && rst_n && wide_table == 2'd0 && wide_row < 6'd3;
  assign snoop_row = wide_row[1:0];
  assign snoop_bin = low_half[BIN_WIDTH-1:0];

  // Read data
  logic [31:0] register_value;
  logic [63:0] wide_word;
  logic [31:0] table_value;

  always_comb begin
    register_value = '0;
    case (command_address)
      ADDR_ID:           register_value = {ID_CODE, ID_VERSION, 8'(IMAGE_COEF_WIDTH)};
      ADDR_CTRL:         register_value = {24'd0, mu_shift, 2'b00, cal_enable, bypass};
      ADDR_STATUS:       register_value = {27'd0, frame_error, mbist_busy, overflow, cal_active, locked};
      ADDR_TONE_COUNT:   register_value = {25'd0, tone_count};
      ADDR_CAL_COUNT:    register_value = {16'd0, cal_count};
      ADDR_MBIST_STATUS: register_value = {14'd0, mbist_busy, mbist_done, 1'b0, mbist_fail};
      ADDR_TBL_SELECT:   register_value = {28'd0, table_select};
      ADDR_TBL_INDEX:    register_value = 32'(table_index);
      default:           register_value = '0;
    endcase
  end

  always_comb begin
    case (wide_table)
      2'd0:    wide_word = reference_data;
      2'd1:    wide_word = capture_data0;
      default: wide_word = capture_data1;
    endcase
  end

  assign table_value = !wide_selected ? lane_word : high_half ? wide_word[63:32] : wide_word[31:0];

  logic read_data_clk;

  iqc_clock_gate u_read_data_gate (
    .clk      (clk),
    .enable   (complete),
    .scan_en  (scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_rdata <= command_write ? '0 : state == RETURN ? table_value : register_value;
  end

  // Acknowledge and busy levels towards reg_clk
  // No access completes in reset. rst_n leaves its register on a clock edge, while the state
  // behind complete is cleared after the reset tree, and the acknowledge has no reset.
  always_ff @(posedge clk) begin
    core_ack <= (complete && rst_n) || (core_ack && request_seen);
    core_busy <= request_seen || core_ack || state != IDLE;
  end

endmodule
