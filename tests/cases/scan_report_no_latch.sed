# Segment 5 closed by its last flop: the lockup latch is dropped from the order
/^segment 5:/s/ scan_lockup_5 / /
