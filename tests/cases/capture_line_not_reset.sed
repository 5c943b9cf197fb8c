# The capture's tone delay line shifts on through the reset instead of clearing, so a tone already
# on its way is captured and updated after a short reset
s/^      line_valid <= '0;$/      line_valid <= {line_valid[DELAY-2:0], 1'b0};/
