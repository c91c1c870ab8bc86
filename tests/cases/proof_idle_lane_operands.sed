s/\.operand_a     (lane_a\[l\]),/.operand_a     (lane_valid[l] ? lane_a[l] : '0),/
s/\.operand_b     (lane_b\[l\]),/.operand_b     (lane_valid[l] ? lane_b[l] : '0),/
s/\.operand_first (lane_first),/.operand_first (lane_valid[l] \& lane_first),/
s/\.operand_last  (lane_last),/.operand_last  (lane_valid[l] \& lane_last),/
