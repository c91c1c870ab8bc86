s/^                      | (state == TAPS)$/                      | 1'b0/
