lassign $argv out sdc top
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef

# The same cells as the main synthesis, so that the layout's scan swap rule holds for the added registers too.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top $top $sources
link_design $top
read_sdc $sdc

# BUILD
synthesize
write_netlist -flat $out
report_results
report_cell_usage -flat
