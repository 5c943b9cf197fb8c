# Chain 7 listed with its flop count in words
s/^7 clk [0-9]* /7 clk many /
