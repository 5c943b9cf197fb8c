# Cuts the core clock of the hand-off constraints from 8.68 to 8.0 ns
s/^create_clock -name clk -period 8\.6800 /create_clock -name clk -period 8.0000 /
