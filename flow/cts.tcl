source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/6_place.odb
source flow/scenes.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so no leaf buffer drives more than eight sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# PORT BUDGETS
# The budgets count from the mean arrival at the registers, which only exists once the tree is built.
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts_skew.rpt
report_clock_latency >> $build/cts_skew.rpt

# REPAIR
# Hold is repaired to 0.1 ns, because the estimates read hold better than the extracted layout does, and the
# SRAM inputs, with 0.85 to 1.05 ns of hold time at the slow corner, are the first to miss.
set hold_margin 0.1
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts

write_db $build/7_cts.odb
write_def $build/7_cts.def
