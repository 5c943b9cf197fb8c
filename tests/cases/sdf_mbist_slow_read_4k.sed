# Lane 2's table A gives bit 5 of its read data 8.9 ns after either clock pin, late for the 4K's 8.68 ns period although the lane clocks its macros early, and in time for 9.5 ns, with the routed delays of either corner
/(INSTANCE u_lane2\/u_table_a\\\.u_macro)/,/(INSTANCE /s/(IOPATH \(A_CLK\|A_BIST_CLK\) A_DOUT\[5\] .*$/(IOPATH \1 A_DOUT[5] (8.9::8.9) (8.9::8.9))/
