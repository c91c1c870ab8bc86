source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(SLACK_ODB)
source flow/scenes.tcl
set_propagated_clock [all_clocks]
read_extracted $::env(SLACK_STEM)

# CANDIDATE PATHS OF THE LOADING ADD
# The accumulator halves of every lane, whose first-step clear would become a select of the loading, and the
# writer's data and block-exponent registers, which an add on the real result would pass.
set candidates {
    accumulator_low  {g_lane[*].u_mac_lane.low_i[*]$_DFFE_PP_}
    accumulator_high {g_lane[*].u_mac_lane.high_i[*]$_DFFE_PP_}
    writer_data      {u_lane_feed.work_write_data[*]$_DFFE_PP_}
    block_exponent   {u_lane_feed.collected[*]$_DFF_PP0_}
    lane_result      {g_lane[*].u_mac_lane.result_i[*]$_DFFE_PP_}
}
foreach {group pattern} $candidates {
    set pins [get_pins -quiet "$pattern/D"]
    if {[llength $pins] == 0} { error "no register matches $pattern" }
    foreach scene {func_slow func_fast} {
        set path [find_timing_paths -to $pins -path_delay max -scenes $scene]
        set hold [find_timing_paths -to $pins -path_delay min -scenes $scene]
        puts [format "slack: %-16s %-9s endpoints %3d setup %7.3f hold %7.3f" $group $scene [llength $pins] \
            [get_property $path slack] [get_property $hold slack]]
    }
    report_checks -to $pins -path_delay max -scenes func_slow -format full -digits 3 -fields {fanout}
}
