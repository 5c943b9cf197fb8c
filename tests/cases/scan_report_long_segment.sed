# Lane segment 3 listed with 150 flops, one over the limit
s/^3 [0-9]* /3 150 /
