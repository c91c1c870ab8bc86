set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top telluride_jd
set_thread_count 4
source tools/layout.tcl

# LIBRARIES
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $sram_kit/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set rc_rules $platform/IHP_rcx_patterns.rules
set func_sdc constraints/func.sdc

# FLOORPLAN
set utilization 0.53                 ;# cells with scan flops and macros over the whole core
set aspect 1.5                       ;# width over height
set core_size {2141.28 1428.84}      ;# frozen at RTL freeze, from 53% of the netlist of run r02
set core_margin 10.0
set macro_margin 10.0                ;# macros to the core edge
set response_gap 76.0                ;# between the response banks, for the response pins
set sample_channel 120.0             ;# between the pin edges of a sample buffer pair
set sample_pair_gap 20.0             ;# between the backs of the two pairs
set macro_halo 4.0
set sliver 25.0                      ;# row areas narrower than this beside macros are removed
set keepout_x 0.75                   ;# share of the die width where the keep-out starts
set keepout_y [expr {2.0 / 3.0}]     ;# share of the die height where the keep-out starts
set north_pin_span 120.0             ;# clock, reset and scan pins west of the keep-out
set pin_layer_h Metal3
set pin_layer_v Metal2

# SCAN
set plain_flop sg13g2_dfrbpq_1
set scan_flop sg13g2_sdfrbpq_1
set clock_gate_cell sg13g2_slgcp_1
set scan_chains 8

# POWER GRID
set rail_width 0.44
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set sram_metal5_width 2.0
set sram_metal5_pitch 20.0

# PLACEMENT
set place_density 0.65
set place_seed 1
set signal_layers Metal2-Metal5

# FILL
# Filler cells only: the decap cells break the Metal1 spacing rule next to their neighbours.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
# Margins of the repair after routing, against extracted wires at the sign-off corners.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
