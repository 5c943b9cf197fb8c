# Lane netlist whose B-table fail flop loads 0, so the B comparator's result never reaches bist_fail[1]
/bist_fail\[1\]\$_DFF_PN0_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
