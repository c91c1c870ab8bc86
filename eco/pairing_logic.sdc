# The added logic sits between registers of the sequencer, the sample port and the decoder. The budgets keep its
# paths short at the grade's period and leave the rest to the wiring.
create_clock -name clk -period 8.138
set_input_delay 1.5 -clock clk [all_inputs]
set_input_delay 5.0 -clock clk [get_ports {samples_release_in responses_release_in}]
set_output_delay 5.5 -clock clk [all_outputs]
