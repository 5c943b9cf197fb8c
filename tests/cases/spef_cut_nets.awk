# Drops the extracted networks of the lane's clk port net, which crosses the
# lane boundary, and of its clock root net clknet_0_clk
/^\*NAME_MAP/ { names = 1 }
names && /^\*D_NET/ { names = 0 }
names && NF == 2 && ($2 == "clk" || $2 == "clknet_0_clk") { cut[$1] = 1 }
/^\*D_NET/ { skip = ($2 in cut) }
!skip { print }
/^\*END/ { skip = 0 }
