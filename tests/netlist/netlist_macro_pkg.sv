// Settings of the netlist checks' SRAM models, written by the benches
package netlist_macro_pkg;

  // Read data unknown in every cycle, for scan capture
  bit unknown_outputs = 1'b0;

  // One stuck cell, in the macro whose instance path ends in stuck_path
  string stuck_path = "";
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // Instance paths of every model, registered at time 0
  string instances [$];

  function automatic bit is_target(input string path);
    int offset;
    offset = path.len() - stuck_path.len();
    return stuck_path.len() > 0 && offset >= 0 && path.substr(offset, path.len() - 1) == stuck_path &&
           (offset == 0 || path[offset - 1] == ".");
  endfunction

endpackage
