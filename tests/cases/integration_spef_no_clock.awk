$2 == "clk" && /^\*[0-9]+ / { clock = $1 }
$1 == "*D_NET" && $2 == clock { skip = 1 }
!skip { print }
skip && $1 == "*END" { skip = 0 }
