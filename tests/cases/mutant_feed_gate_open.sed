s/assign feed_active = step_valid$/assign feed_active = 1'b1/
