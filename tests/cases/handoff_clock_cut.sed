# Cuts the core clock of the hand-off constraints from 8.138 to 7.5 ns
s/^create_clock -name clk -period 8\.1380 /create_clock -name clk -period 7.5000 /
