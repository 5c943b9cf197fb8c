# A clearing write that wins over a slip in the same cycle
s/^\(        frame_error <= \)1'b1;$/\1!frame_error_clear;/
