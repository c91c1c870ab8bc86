# Only the first overlap rectangle is kept, the one south of the keep-out.
$1 == "LAYER" && $2 == "OVERLAP" { print; overlap = 1; next }
overlap && $1 == "RECT" { if (overlap++ == 1) print; next }
{ overlap = 0; print }
