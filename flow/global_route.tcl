source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/7_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# A fifth of Metal2 is held back for the ways into the cells' pins. Metal3 to Metal5 are left whole, because
# the east mouth of each sample channel carries every net between the channel and the lanes.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.0
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

# REPAIR
set hold_margin 0.1
estimate_parasitics -global_routing
global_route -start_incremental
repair_slew
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/groute_congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage groute

write_db $build/8_groute.odb
write_def $build/8_groute.def
