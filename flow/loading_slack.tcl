source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $::env(SLACK_ODB)
source flow/scenes.tcl
set_propagated_clock [all_clocks]
read_extracted $::env(SLACK_STEM)

# CANDIDATE PATHS OF THE LOADING ADD
# The accumulator halves of every lane, whose first-step clear would become a select of the loading, and the
# paths from the lane results to the writer's data and the block exponent, which an add on the real result
# would lengthen. Each group gives its worst path from any start and from the named start.
proc pins {pattern pin} {
    set found [get_pins -quiet "$pattern/$pin"]
    if {[llength $found] == 0} { error "no register matches $pattern" }
    return $found
}
set result_q [pins {g_lane[*].u_mac_lane.result_i[*]$_DFFE_PP_} CLK]
set first_q [concat [pins {g_lane[*].u_mac_lane.product_first$_DFF_PP0_} CLK] \
    [pins {g_lane[*].u_mac_lane.low_first$_DFF_PP0_} CLK]]
set candidates [list \
    accumulator_low [pins {g_lane[*].u_mac_lane.low_i[*]$_DFFE_PP_} D] $first_q \
    accumulator_high [pins {g_lane[*].u_mac_lane.high_i[*]$_DFFE_PP_} D] $first_q \
    writer_data [pins {u_lane_feed.work_write_data[*]$_DFFE_PP_} D] $result_q \
    block_exponent [pins {u_lane_feed.collected[*]$_DFF_PP0_} D] $result_q]
foreach {group ends starts} $candidates {
    foreach scene {func_slow func_fast} {
        set any [find_timing_paths -to $ends -path_delay max -scenes $scene]
        set named [find_timing_paths -from $starts -to $ends -path_delay max -scenes $scene]
        set hold [find_timing_paths -to $ends -path_delay min -scenes $scene]
        puts [format "slack: %-16s %-9s setup %7.3f, from the named start %7.3f, hold %7.3f" $group $scene \
            [get_property $any slack] [get_property $named slack] [get_property $hold slack]]
    }
    report_checks -from $starts -to $ends -path_delay max -scenes func_slow -format full -digits 3
}
