# in_valid moved 3 um east, off the west edge, and the die made 3 um wider than its 3,033.6 um
/^  PIN in_valid$/,/^  END in_valid$/ s/RECT  0 \([0-9.]*\) 0.72 /RECT  3 \1 3.72 /
s/^  SIZE [0-9.]* BY/  SIZE 3036.6 BY/
