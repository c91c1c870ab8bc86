# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects the scan data of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the reset straight from rst_n, past the synchroniser.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# Slew limit on every net, well inside the cells' tables, so that long wires are buffered at placement.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan, north
# Shift mode times the chains from scan_in to scan_out, with 12 ns for the tester on each side, and the shift
# paths between flops, where hold is the risk.
set_input_delay {*}$outside -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Streams
# The streams have no budget in this mode. They keep their functional delays, since the neighbouring blocks
# shift on the same clock, so that every port stays constrained.
set samples_in [get_ports {s_samples_tdata[*] s_samples_tvalid s_samples_tlast s_samples_tuser}]
set_input_delay {*}$outside -max 3.9 $samples_in
set_input_delay {*}$outside -min 0.0 $samples_in
set responses_in [get_ports {s_resp_tdata[*] s_resp_tvalid s_resp_tlast s_resp_tuser}]
set_input_delay {*}$outside -max 3.5 $responses_in
set_input_delay {*}$outside -min 0.0 $responses_in
set_input_delay {*}$outside -max 3.9 [get_ports m_soft_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_soft_tready]
set stream_out [get_ports {s_samples_tready s_resp_tready m_soft_tdata[*] m_soft_tvalid m_soft_tlast m_soft_tuser[*]}]
set_output_delay {*}$outside -max 4.4 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# RESET
# rst_n reaches every flop in shift mode and is held released while the chains shift, so its paths are bounded
# to one shift period from the pin. The zero input delay only gives the pin an arrival, so that the bound also
# applies to the synchroniser's first stage, whose data pin it drives.
set_input_delay {*}$outside -max 0.0 [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# The reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
