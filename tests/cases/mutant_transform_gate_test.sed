/clock_gate u_clock_gate (/,/);/s/\.test_enable (test_enable)/.test_enable (1'b1)/
