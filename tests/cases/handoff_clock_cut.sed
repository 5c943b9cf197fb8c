# Cuts the core clock of the hand-off constraints to 7.5 ns, from 8.138 ns in
# the base and 8.68 ns in the 4K
s/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period 7.5000 /
