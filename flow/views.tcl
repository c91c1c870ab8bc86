source flow/settings.tcl

# CORNER
# Each corner's model is written in a session of its own, because with several corners loaded a model can take
# the slow corner's clock-to-output and so hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
switch $corner {
    slow { set libs $slow_libs; set parasitics max }
    fast { set libs $fast_libs; set parasitics min }
    default { error "VIEW_CORNER is slow or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }

# DESIGN AND CONSTRAINTS
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $build/10_final_$parasitics.spef

# TIMING MODEL
report_checks -path_delay min_max -format end -digits 3
file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
