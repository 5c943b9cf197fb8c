# Turns a nand inside the radix-4 product that feeds the lane's u_datapath.ar_xr[20] into a nor
s/^\( *\)sg13g2_nand2_1 _15848_ (/\1sg13g2_nor2_1 _15848_ (/
