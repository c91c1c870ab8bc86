# TIMING SCENES
# Both modes are timed at both corners, so that every repair also sees the shift paths and the fast corner.
foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
}
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# EXTRACTED PARASITICS
proc read_extracted {stem} {
    foreach scene {func_slow shift_slow} { read_spef -corner $scene ${stem}_max.spef }
    foreach scene {func_fast shift_fast} { read_spef -corner $scene ${stem}_min.spef }
}

# SLEW REPAIR
# scan_en and test_mode are constant in both modes, so the timer gives their trees no slew and the repair
# would skip them, while the sign-off holds them to the slew limit too. Their case analysis is lifted for
# the slew repair and set again after it.
proc repair_slew {} {
    set test_ports [get_ports {scan_en test_mode}]
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis $test_ports
    }
    repair_design
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value $test_ports
    }
}

# REPORTS
proc report_stage {stage} {
    set build $::build
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $build/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $build/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $build/${stage}_limits.rpt
    report_worst_slack -max -digits 3 > $build/${stage}_summary.rpt
    report_worst_slack -min -digits 3 >> $build/${stage}_summary.rpt
    report_tns -digits 3 >> $build/${stage}_summary.rpt
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        report_checks -path_delay min_max -scenes $scene -format end -digits 3 >> $build/${stage}_summary.rpt
    }
    report_design_area >> $build/${stage}_summary.rpt
}
