source flow/settings.tcl

# CORNER
# Each corner's model is written in a session of its own, because with several corners loaded a model can take
# the slow corner's clock-to-output and so hide hold misses at the chip.
set corner $::env(VIEW_CORNER)
switch $corner {
    slow { set libs $slow_libs; set parasitics $::env(VIEW_SPEF_MAX) }
    fast { set libs $fast_libs; set parasitics $::env(VIEW_SPEF_MIN) }
    default { error "VIEW_CORNER is slow or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }

# DESIGN AND CONSTRAINTS
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $parasitics

# TIMING MODEL
report_checks -path_delay min_max -format end -digits 3
write_timing_model -library_name ${top}_$::env(VIEW_MODE)_$corner -cell_name $top $::env(VIEW_LIB)
