// Settings of the netlist checks' SRAM models, written by the benches
package netlist_macro_pkg;

  // Read data unknown in every cycle, for scan capture
  bit unknown_outputs = 1'b0;

  // One stuck cell, in the macro whose instance path ends in stuck_path
  string stuck_path = "";
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  // With stuck_from_read above 0 the cell is written correctly and reads wrong only from that read of
  // its word on, so that a run can plant a fault that only the word's last read finds.
  int stuck_from_read = 0;
  int stuck_reads = 0;

  // A fault of one port of the two-port model at stuck_path, in place of the stuck cell: 0 none,
  // 1 and 2 a read bit of port A or B stuck (bit stuck_bit at stuck_value in every read of that
  // port), 3 and 4 an address bit of port A or B stuck (address bit stuck_bit % 10 at stuck_value in
  // every access of that port), 5 and 6 a coupling by which a write of port A or B to word
  // stuck_address inverts bit stuck_bit of the next word.
  int port_fault = 0;

  // Instance paths of every model, registered at time 0
  string instances [$];

  function automatic bit is_target(input string path);
    int offset;
    offset = path.len() - stuck_path.len();
    return stuck_path.len() > 0 && offset >= 0 && path.substr(offset, path.len() - 1) == stuck_path &&
           (offset == 0 || path[offset - 1] == ".");
  endfunction

  // Whether the stuck cell shows in this access of its word
  function automatic bit stuck_shows(input bit read);
    if (read)
      stuck_reads++;
    return stuck_from_read == 0 || (read && stuck_reads >= stuck_from_read);
  endfunction

endpackage
