source flow/settings.tcl

# One mode at one corner, as the sign-off times it.
set corner $::env(VIEW_CORNER)
switch $corner {
    slow { set libs $slow_libs; set parasitics $::env(VIEW_SPEF_MAX) }
    fast { set libs $fast_libs; set parasitics $::env(VIEW_SPEF_MIN) }
    default { error "VIEW_CORNER is slow or fast, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The source budgets count from the register that the sign-off's procedure finds nearest the mean arrival at this
# corner, which can sit behind the clock gate of port registers, and the removal of common-path pessimism then
# credits the port paths with their shared clock path. Both sets of constraints are timed without that removal, so
# that the budgets and the reference arrivals are compared alone. The stand-alone reference is held apart from
# the port registers' clock gates by its own check.
set sta_crpr_enabled 0

# WORST SLACK
# The port paths are reported apart, since the budgets decide them and a wrong reference can hide behind a
# worse path inside the block.
puts [format "FIGURE setup_ns %.6f" [worst_slack -max]]
puts [format "FIGURE hold_ns %.6f" [worst_slack -min]]
foreach {name ends} [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]] {
    foreach {side check} {max setup min hold} {
        set worst ""
        foreach path [find_timing_paths {*}$ends -path_delay $side -sort_by_slack -group_path_count 1] {
            set slack [expr {[$path slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { error "no $check path at the ${name}s" }
        puts [format "FIGURE %s_%s_ns %.6f" $name $check $worst]
    }
}
