# The overlap layer gives the whole rectangle of SIZE, corner included.
$1 == "SIZE" { width = $2; height = $4 }

$1 == "LAYER" && $2 == "OVERLAP" {
    print
    printf "      RECT 0 0 %s %s ;\n", width, height
    overlap = 1
    next
}
overlap && $1 == "RECT" { next }
{ overlap = 0; print }
