/flight_valid <= 1'b0;/d
/flight_valid <= issued_valid;/d
/^  clock_gate u_issued_gate ($/i\
  always_ff @(posedge control_clk) flight_valid <= issued_valid;\

