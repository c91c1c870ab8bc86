lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 4

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef

# Every register maps to sg13g2_dfrbpq_1, which the layout swaps for sg13g2_sdfrbpq_1 with the same pins
# plus SCD and SCE, so other flops, the scan flops themselves and latches stay out.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_rtl -top telluride_jd $sources
link_design telluride_jd
read_sdc -read_dir /opt/signoff $sdc

# Instantiated gates stay as written, and enabled register groups get gates of the same cell.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_clock_gating -cells sg13g2_slgcp_1

# BUILD
# group_path does not steer this synthesis, so the long arithmetic of the 8.138 ns grade is reached by the
# higher effort, which also builds at the default effort and keeps the better netlist.
synthesize -effort high -stages $out/hints
write_hints $out/hints
write_netlist -flat -paths $out/synth.v

# REPORTS
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt

set units {}
foreach cell [get_cells -hierarchical *] {
    set kind logic
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} { set kind buffer_tie }
    if {[get_property $cell is_macro]} { set kind macro }
    set unit [lindex [split [get_full_name $cell] /] 0]
    if {$unit eq [get_full_name $cell]} { set unit (top) }
    dict incr units "$unit $kind"
}
set report [open $out/synth_units.txt w]
puts $report [format "%-28s %8s %8s %6s" unit logic buf/tie macro]
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
    set counts [lmap kind {logic buffer_tie macro} { expr {[dict exists $units "$unit $kind"] ? [dict get $units "$unit $kind"] : 0} }]
    puts $report [format "%-28s %8d %8d %6d" $unit {*}$counts]
}
close $report
