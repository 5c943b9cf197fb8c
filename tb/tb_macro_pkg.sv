// Faults, identification and March C- order of the behavioural macro models
package tb_macro_pkg;

  // A write of this tag with an id in bits 3:0 names the macro that holds the word
  localparam logic [27:0] SIGNATURE = 28'hA5C_3E1B;

  // Fault of each macro, indexed by MBIST fail bit: a stuck cell, seen by both ports, or a stuck
  // read-data bit of one port at one word. The 1024x32 model also takes a stuck address bit of one
  // port, so that two words alias, and a write through one port to one word that forces a bit of
  // the word beside it.
  typedef enum int {
    NO_FAULT,
    CELL,
    PORT_A_OUTPUT,
    PORT_B_OUTPUT,
    PORT_A_ADDRESS,
    PORT_B_ADDRESS,
    PORT_A_COUPLING,
    PORT_B_COUPLING
  } fault_t;

  fault_t fault_kind [15];
  int fault_address [15];
  int fault_bit [15];
  bit fault_value [15];
  int fault_neighbour [15];

  // Instance names registered by signature writes, indexed by MBIST fail bit
  string owner [15];

  // Contents loaded into a macro when its signature write arrives
  bit preload_enable [15];
  logic [63:0] preload [15][1024];

  // Complete March C- runs seen by each macro, and the bench's leave to cut a run short with rst_n
  int march_runs [15];
  bit abort_allowed = 1'b0;

  // Set by the bench when rst_n first rises. A netlist simulation starts from random flop states,
  // so the models judge no pin activity before then.
  bit reset_done = 1'b0;

  // Errors flagged by the macro models and the BIST guards. The bench's final line counts them,
  // because the simulator's own report of an $error shows only in its exit status.
  int model_errors = 0;

  function automatic void model_error(input string message);
    model_errors++;
    $error("%s", message);
  endfunction

  // Functional writes of every macro while the bench has the log armed, by fail-bit index (-1
  // before the macro's signature)
  typedef struct {
    int id;
    int address;
    logic [63:0] data;
    realtime at;
  } write_t;

  bit log_armed = 1'b0;
  write_t write_log [$];

  function automatic void log_write(input int id, input int address, input logic [63:0] data,
                                    input realtime at);
    if (log_armed)
      write_log.push_back('{id: id, address: address, data: data, at: at});
  endfunction

  // Enable, address and data pins may move only at the macro's rising clock edge. The bench
  // turns the check off around test_mode, where the resets come straight from the pin.
  bit pin_check = 1'b1;

  // Names of the pins that moved, from a port's pins in the models' order: MEN, WEN, REN, ADDR,
  // DIN, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN, BIST_ADDR, BIST_DIN
  function automatic string pin_list(input string port, input logic [159:0] moved,
                                     input int address_bits, input int data_bits);
    string names [11];
    int widths [11];
    string list;
    int low;
    names = '{"BIST_DIN", "BIST_ADDR", "BIST_REN", "BIST_WEN", "BIST_MEN", "BIST_EN", "DIN", "ADDR",
              "REN", "WEN", "MEN"};
    widths = '{data_bits, address_bits, 1, 1, 1, 1, data_bits, address_bits, 1, 1, 1};
    list = "";
    low = 0;
    for (int group = 0; group < 11; group++) begin
      for (int i = low; i < low + widths[group]; i++)
        if (moved[i] === 1'b1) begin
          list = {port, "_", names[group], list == "" ? "" : " ", list};
          break;
        end
      low += widths[group];
    end
    return list == "" ? $sformatf("%s pins from or to unknown", port) : list;
  endfunction

  function automatic void register_owner(string name, logic [31:0] data);
    int id;
    id = int'(data[3:0]);
    if (id < 15)
      owner[id] = name;
  endfunction

  function automatic void clear_faults();
    foreach (fault_kind[id])
      fault_kind[id] = NO_FAULT;
  endfunction

  function automatic logic [63:0] apply_fault(input int id, input fault_t kind, input int address,
                                              input logic [63:0] data);
    if (id >= 0 && id < 15 && fault_kind[id] == kind && address == fault_address[id])
      data[fault_bit[id]] = fault_value[id];
    return data;
  endfunction

  // Operation number step of one port's March C- over words words:
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  function automatic void march_operation(input int step, input int words, output int address,
                                          output bit write, output bit value);
    int element;
    int position;
    int operation;
    if (step < words) begin
      element = 0;
      position = step;
      operation = 1;
    end else if (step >= 9 * words) begin
      element = 5;
      position = step - 9 * words;
      operation = 0;
    end else begin
      element = 1 + (step - words) / (2 * words);
      position = ((step - words) % (2 * words)) / 2;
      operation = 1 + (step - words) % 2;
    end
    address = (element == 3 || element == 4) ? words - 1 - position : position;
    write = operation == 1 && element == 0 || operation == 2;
    case (element)
      0: value = 1'b0;
      1: value = operation == 2;
      2: value = operation != 2;
      3: value = operation == 2;
      4: value = operation != 2;
      default: value = 1'b0;
    endcase
  endfunction

endpackage
