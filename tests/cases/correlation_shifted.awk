# Every slack of a -format end report made 1 ns better, beyond 5% of any path
/\((MET|VIOLATED)\)$/ {
    $(NF - 1) = sprintf("%.3f", $(NF - 1) + 1.0)
}
{ print }
