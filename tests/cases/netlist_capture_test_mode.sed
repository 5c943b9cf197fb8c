# Top netlist in which lane 2 never sees test_mode, so its SRAM read-data capture flops are not forced to 0
/iqc_lane[a-z0-9_]* u_lane2 /,/;/ s/\.test_mode([^)]*)/.test_mode(1'b0)/
