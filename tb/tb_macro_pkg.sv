// Faults, identification and March C- order of the behavioural macro models
package tb_macro_pkg;

  // A write of this tag with an id in bits 3:0 names the macro that holds the word
  localparam logic [27:0] SIGNATURE = 28'hA5C_3E1B;

  // Fault of each macro, indexed by MBIST fail bit: a stuck cell, seen by both ports, or a stuck
  // read-data bit of one port at one word
  typedef enum int {
    NO_FAULT,
    CELL,
    PORT_A_OUTPUT,
    PORT_B_OUTPUT
  } fault_t;

  fault_t fault_kind [15];
  int fault_address [15];
  int fault_bit [15];
  bit fault_value [15];

  // Instance names registered by signature writes, indexed by MBIST fail bit
  string owner [15];

  // Contents loaded into a macro when its signature write arrives
  bit preload_enable [15];
  logic [63:0] preload [15][512];

  // Complete March C- runs seen by each macro, and the bench's leave to cut a run short with rst_n
  int march_runs [15];
  bit abort_allowed = 1'b0;

  // Set by the bench when rst_n first rises. A netlist simulation starts from random flop states,
  // so the models judge no pin activity before then.
  bit reset_done = 1'b0;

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
