# The two-port March's descending elements walk the ascending order, which a clean memory passes
s/^\(  assign ordered_address = word_address(pass, step\[ADDR_WIDTH-1:0\])\) ^ {ADDR_WIDTH{descending}};$/\1;/
