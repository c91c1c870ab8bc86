# Every clock-to-output delay of a fast model three times as long, each table keeping its size and index.
/^ *timing\(\) *\{/ { edge = 0 }
/timing_type : (rising|falling)_edge;/ { edge = 1 }
edge && /^ *cell_(rise|fall)\(/ { inside = 1; print; next }
inside && /^ *\}/ { inside = 0 }
inside {
    line = $0
    result = ""
    while (match(line, /[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
        result = result substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) * 3)
        line = substr(line, RSTART + RLENGTH)
    }
    print result line
    next
}
{ print }
