/read_access <= '0;/d
/read_access <= read_issue;/d
/^  \/\/ CAPTURE$/i\
  always_ff @(posedge data_clk) read_access <= read_issue;\

