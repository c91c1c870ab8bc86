# The added logic sits between 1.0 registers. Its inputs come from register outputs and its outputs feed register
# inputs, or for the word 0 check a short gate path in front of them. The budgets keep the adder's path to about
# 3.7 ns, well inside the 1.0 slack of the writer's paths, and leave the rest of the period to the 1.0 wiring.
create_clock -name clk -period 8.695
set_input_delay 1.0 -clock clk [all_inputs]
set_output_delay 4.0 -clock clk [all_outputs]
set_output_delay 5.0 -clock clk [get_ports last_word0_clean]
