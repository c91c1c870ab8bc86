/sums_ready <= 1'b0;/d
/sums_ready <= stage_valid\[1\] & last_bin;/d
/^  \/\/ SOFT QUANTIZER$/i\
  always_ff @(posedge unit_clk) sums_ready <= stage_valid[1] & last_bin;\

