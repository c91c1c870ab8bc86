source flow/settings.tcl
set saif $::env(POWER_SAIF)
set result $::env(POWER_RESULT)
set netlist $::env(POWER_NETLIST)
set parasitics $::env(POWER_SPEF)
set minimum_annotated_pct 95.0

# TYPICAL CORNER
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
foreach lib $typical_libs { read_liberty $lib }

# FINAL NETLIST AND PARASITICS
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach file [list $netlist $parasitics] {
    if {![file exists $file]} {
        puts "ERROR no file $file"
        exit 1
    }
}
read_verilog $netlist
link_design $top
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# ACTIVITY
if {![file exists $saif]} {
    puts "ERROR no activity file $saif"
    exit 1
}
read_saif -scope TOP/telluride_jd_tb/dut $saif
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
# The report leaves out the saif line when no pin was annotated.
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "ERROR the annotation report was not understood"
    exit 1
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
}
set annotated_pct [expr {$annotated + $unannotated > 0 ? 100.0 * $annotated / ($annotated + $unannotated) : 0.0}]
puts [format "annotated pins: %d of %d (%.1f%%)" $annotated [expr {$annotated + $unannotated}] $annotated_pct]
if {$annotated_pct < $minimum_annotated_pct} {
    puts [format "FAIL  %.1f%% of pins annotated from %s, below %.0f%%" $annotated_pct $saif $minimum_annotated_pct]
    exit 1
}

# POWER
# design_power lists internal, switching, leakage and total power for the design, then for the sequential,
# combinational, clock, macro and pad groups, in watts. The clock group holds every cell whose outputs are all
# clocks (the tree's buffers and inverters and the clock gates) with the switching power of the nets they
# drive, so the register and SRAM clock pins' load counts there, and the registers' own clock power does not.
report_power -digits 4
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
    puts "ERROR the power figures were not understood: $power"
    exit 1
}
set total_mw [expr {1000.0 * [lindex $power 3]}]
set clock_mw [expr {1000.0 * [lindex $power 15]}]
set macro_mw [expr {1000.0 * [lindex $power 19]}]
set pad_mw [expr {1000.0 * [lindex $power 23]}]
set cell_mw [expr {$total_mw - $macro_mw - $pad_mw}]
set stream [open $result w]
puts $stream [format "annotated_pct %.2f" $annotated_pct]
puts $stream [format "cell_mw %.4f" $cell_mw]
puts $stream [format "clock_mw %.4f" $clock_mw]
puts $stream [format "macro_mw %.4f" $macro_mw]
puts $stream [format "total_mw %.4f" $total_mw]
puts $stream "netlist $netlist"
puts $stream "parasitics $parasitics"
foreach lib $typical_libs { puts $stream "liberty [file tail $lib]" }
close $stream
puts [format "standard cells %.3f mW (clock tree %.3f mW), SRAMs %.3f mW, total %.3f mW" $cell_mw $clock_mw \
    $macro_mw $total_mw]
