source flow/settings.tcl

# One corner and one mode, as the sign-off times them.
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(TRIAL_ODB)
read_spef $::env(TRIAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path to each endpoint with setup slack below TRIAL_SLACK_MAX, with its start, its logic depth and the
# distance from its start to its end, for the grouping by cause.
proc place_of {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [sta::sta_to_db_pin $pin] iterm
    if {$iterm ne "NULL" && $iterm ne ""} {
        set box [[$iterm getInst] getBBox]
    } else {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    }
    list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

set result [open $::env(TRIAL_RESULT) w]
puts $result "slack_ns\tstart\tend\tlevels\tdistance_um\tarrival_ns"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(TRIAL_SLACK_MAX) -sort_by_slack] {
    set start_pin [$path startpoint]
    set end_pin [$path endpoint]
    set start [get_full_name $start_pin]
    set levels 0
    set data 0
    foreach pin [[$path path] pins] {
        if {[get_full_name $pin] eq $start} { set data 1 }
        if {$data && [$pin is_driver]} { incr levels }
    }
    lassign [place_of $start_pin] start_x start_y
    lassign [place_of $end_pin] end_x end_y
    puts $result [format "%.3f\t%s\t%s\t%d\t%.0f\t%.3f" [expr {[$path slack] * 1e9}] $start [get_full_name $end_pin] \
        $levels [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}] [expr {[$path data_arrival_time] * 1e9}]]
    incr count
}
close $result
puts "trial: $count endpoints below $::env(TRIAL_SLACK_MAX) ns"
puts [format "trial: worst setup %.3f ns" [worst_slack -max]]
report_tns -digits 3

# PORTS
foreach {name ends} [list "from the inputs" [list -from [all_inputs -no_clocks]] "to the outputs" [list -to [all_outputs]]] {
    set path [lindex [find_timing_paths {*}$ends -path_delay max -sort_by_slack] 0]
    puts [format "trial: worst setup %s %.3f ns (%s to %s)" $name [expr {[$path slack] * 1e9}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
