s/2'b01: base_address = 9'd118;/2'b01: base_address = 9'd117;/
