/samples_ready <= 1'b0;/d
/samples_ready <= held & ~samples_release;/d
/^  \/\/ BUFFER WRITE$/i\
  always_ff @(posedge frame_clk) samples_ready <= held & ~samples_release;\

