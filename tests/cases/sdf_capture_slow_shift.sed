# Lane 1's beat_bin[1] flop, which beat_bin[0] shifts into, with a setup time on SCD of 45 ns, past the 40 ns period
/(INSTANCE u_lane1\/beat_bin\\\[1\\\]\\\$_DFF_P_)/,/(INSTANCE /s/(SETUP (\(pos\|neg\)edge SCD) (posedge CLK) ([^)]*))/(SETUP (\1edge SCD) (posedge CLK) (45.0::45.0))/
