# Every timing group of scan_out[3] is dropped, as in a model whose scan path was not timed.
/^ *pin\("/ { scan_out = ($0 ~ /pin\("scan_out\[3\]"\)/) }

scan_out && /^ *timing\(\) *\{/ { depth = 1; next }
depth {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    next
}
{ print }
