# The frame slip term tied low, so that STATUS.frame_error is never set
s/^\(  assign frame_slip = \).*;$/\11'b0;/
