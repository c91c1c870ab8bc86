# Read the slow model first, then the fast one: the fast model is printed with the slow corner's clock-to-output
# delay tables in place of its own.
FNR == 1 { slow = (NR == 1) }

/^ *pin\("/ { pin = $0; arc = 0 }
/^ *timing\(\) *\{/ { arc++; edge = 0 }
/timing_type : (rising|falling)_edge;/ { edge = 1 }

edge && match($0, /cell_(rise|fall)\(/) {
    table = pin SUBSEP arc SUBSEP substr($0, RSTART, 9)
    inside = 1
    if (!slow) print
    next
}
inside && /^ *\}/ {
    inside = 0
    if (!slow) printf "%s", values[table]
}
inside {
    if (slow) values[table] = values[table] $0 "\n"
    next
}
!slow { print }
