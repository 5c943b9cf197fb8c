# Lane 1's ar_xi flops with a setup time on D of 7.5 ns, which the 40 ns shift cycles meet and the capture cycle at the core period does not
/(INSTANCE u_lane1\/u_datapath\\\.ar_xi\\\[[0-9]*\\\]\\\$_DFF_P_)/,/(INSTANCE /s/(SETUP (\(pos\|neg\)edge D) (posedge CLK) ([^)]*))/(SETUP (\1edge D) (posedge CLK) (7.5::7.5))/
