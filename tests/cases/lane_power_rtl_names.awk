# Keeps the nets of a SAIF file that carry a name from the RTL, as an activity
# taken from an RTL run would, and drops those that synthesis and the layout
# named (_123_, net45, clknet_0_clk, and their kin)
/^\((_[0-9]+_|net[0-9]+|clknet_|clkload|delaynet|rebuffer|split|place|hold|max_length|wire[0-9]+|spare_|TIE)/ { next }
{ print }
