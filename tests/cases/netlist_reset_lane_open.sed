# Top netlist in which lane 2's reset pin is tied inactive
/iqc_lane[a-z0-9_]* u_lane2 /,/;/ s/\.rst_n([^)]*)/.rst_n(1'b1)/
