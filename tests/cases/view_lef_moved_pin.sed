# in_valid moved 3 um east, off the west edge, and the die width changed by 3 um (its last whole digit
# moved up or down by 3)
/^  PIN in_valid$/,/^  END in_valid$/ s/RECT  0 \([0-9.]*\) 0.72 /RECT  3 \1 3.72 /
/^  SIZE / {
s/^\(  SIZE [0-9]*\)0\(\.[0-9]*\)\{0,1\} BY/\13\2 BY/
t
s/^\(  SIZE [0-9]*\)1\(\.[0-9]*\)\{0,1\} BY/\14\2 BY/
t
s/^\(  SIZE [0-9]*\)2\(\.[0-9]*\)\{0,1\} BY/\15\2 BY/
t
s/^\(  SIZE [0-9]*\)3\(\.[0-9]*\)\{0,1\} BY/\16\2 BY/
t
s/^\(  SIZE [0-9]*\)4\(\.[0-9]*\)\{0,1\} BY/\17\2 BY/
t
s/^\(  SIZE [0-9]*\)5\(\.[0-9]*\)\{0,1\} BY/\18\2 BY/
t
s/^\(  SIZE [0-9]*\)6\(\.[0-9]*\)\{0,1\} BY/\19\2 BY/
t
s/^\(  SIZE [0-9]*\)7\(\.[0-9]*\)\{0,1\} BY/\14\2 BY/
t
s/^\(  SIZE [0-9]*\)8\(\.[0-9]*\)\{0,1\} BY/\15\2 BY/
t
s/^\(  SIZE [0-9]*\)9\(\.[0-9]*\)\{0,1\} BY/\16\2 BY/
}
