// Fault injection and identification of the behavioural macro models
package tb_macro_pkg;

  // A write of this tag with an id in bits 3:0 names the macro that holds the word
  localparam logic [27:0] SIGNATURE = 28'hA5C_3E1B;

  // Stuck-at cell, armed by the bench for one macro instance at a time
  string fault_instance = "";
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  // Instance names registered by signature writes, indexed by MBIST fail bit
  string owner [15];

  // Contents loaded into a macro when its signature write arrives
  bit preload_enable [15];
  logic [63:0] preload [15][512];

  function automatic void register_owner(string name, logic [31:0] data);
    int id;
    id = int'(data[3:0]);
    if (id < 15)
      owner[id] = name;
  endfunction

endpackage
