s/^                      | (state == TAPS)$/                      | 1'b0/
s/^                      | config_write$/                      | 1'b0/
