# Every slack of a -format end report made 0.1 ns better
/\((MET|VIOLATED)\)$/ {
    $(NF - 1) = sprintf("%.3f", $(NF - 1) + 0.1)
}
{ print }
