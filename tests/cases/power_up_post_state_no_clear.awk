/^ sg13g2_[a-z0-9_]+ \\u_sequencer\.post_state\[[0-9]\]\$_DFF/ { state_flop = 1 }
state_flop && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)") }
/\);$/ { state_flop = 0 }
{ print }
