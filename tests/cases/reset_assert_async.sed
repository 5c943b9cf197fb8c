# Every stage of every reset chain cleared at once, so the core enters reset at rst_n's fall itself
s/^    if (i < CLEARED) begin : g_cleared$/    if (1'b1) begin : g_cleared/
