# Turns the flat netlist's first exclusive-or, in a lane, into an or
0,/^\( *\)sg13g2_xor2_1 /s//\1sg13g2_or2_1 /
