# Lane netlist with every lockup latch held open, as if the segments had none
/sg13g2_dllrq_1 scan_lockup_/,/;/ s/\.GATE_N([^)]*)/.GATE_N(1'b0)/
