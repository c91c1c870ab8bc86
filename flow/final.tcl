source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/9_eco.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_propagated_clock [all_clocks]

write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells $fill_cells $build/10_final.v

# TIMING
read_extracted $build/9_eco
report_stage final
report_checks -path_delay max -scenes func_slow -group_path_count 200 -format end -digits 4 > $build/final_endpoints.rpt
