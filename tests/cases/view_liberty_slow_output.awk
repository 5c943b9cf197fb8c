# Every delay table of reg_ack, early and late, scaled by 1.5
/^    pin\(/ { inside = ($0 ~ /pin\("reg_ack"\)/) }
inside && /cell_(rise|fall)\(/ { table = 1 }
table && /"/ {
    rest = $0
    line = ""
    while (match(rest, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) * 1.5)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
}
table && /}/ { table = 0 }
{ print }
