# Lane 2's table A gives bit 5 of its read data 9.5 ns after either clock pin, past the 8.68 ns period
/(INSTANCE u_lane2\/u_table_a\\\.u_macro)/,/(INSTANCE /s/(IOPATH \(A_CLK\|A_BIST_CLK\) A_DOUT\[5\] .*$/(IOPATH \1 A_DOUT[5] (9.5::9.5) (9.5::9.5))/
