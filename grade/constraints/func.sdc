# CLOCK
create_clock -name clk -period 8.138 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan path and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the synchronised reset.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# Slew limit on every net, well inside the cells' tables, so that long wires are buffered at placement.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Samples, west
set samples_in [get_ports {s_samples_tdata[*] s_samples_tvalid s_samples_tlast s_samples_tuser}]
set_input_delay {*}$outside -max 3.9 $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in
set_output_delay {*}$outside -max 4.4 [get_ports s_samples_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_samples_tready]

# Responses and configuration, south
set responses_in [get_ports {s_resp_tdata[*] s_resp_tvalid s_resp_tlast s_resp_tuser}]
set_input_delay {*}$outside -max 3.5 $responses_in
set_input_delay {*}$outside -min 0.0 $responses_in
set_output_delay {*}$outside -max 4.4 [get_ports s_resp_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_resp_tready]

# Soft decisions, east
set soft_out [get_ports {m_soft_tdata[*] m_soft_tvalid m_soft_tlast m_soft_tuser[*]}]
set_output_delay {*}$outside -max 4.4 $soft_out
set_output_delay {*}$outside -min 0.0 $soft_out
set_input_delay {*}$outside -max 3.9 [get_ports m_soft_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_soft_tready]

# Scan, north
# The scan pins have no budget in this mode. They get the output budget of the streams on both sides, so that
# every port stays constrained and keeps its hold check.
set_input_delay {*}$outside -max 4.4 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous and only reaches the synchroniser's first stage, so its path is bounded to one period
# from the pin instead of a port budget. The zero input delay only gives the pin an arrival, so that the
# bound applies to the first stage's data pin.
set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_max_delay 8.138 -ignore_clock_latency -from [get_ports rst_n]
# It has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
