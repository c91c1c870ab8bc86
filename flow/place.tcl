source flow/settings.tcl

foreach lib $slow_libs { read_liberty $lib }
read_db $build/5_scan_stitch.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# CONSTANTS
# Synthesis leaves one tie cell of each kind, with buffer and inverter trees to some 4,000 pins (the resets of
# flops without reset and the SRAMs' test pins). The timer gives a constant net no slew, so those trees escape
# every slew repair while the sign-off holds them to the limit. Each pin gets a tie cell of its own beside it,
# and the trees are removed.
set block [ord::get_db_block]
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins {1 L_HI 0 L_LO}

proc constant_loads {net value} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set next [expr {[string match sg13g2_inv_* $master] ? !$value : $value}]
            lappend ::constant_tree $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[constant_loads [$output getNet] $next]
                }
            }
        } else {
            lappend loads [list $iterm $value]
        }
    }
    return $loads
}

set constant_tree {}
set loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    lappend constant_tree $inst
    set output [$inst findITerm [dict get $tie_pins [expr {$master eq "sg13g2_tiehi"}]]]
    if {[$output getNet] ne "NULL"} {
        lappend loads {*}[constant_loads [$output getNet] [expr {$master eq "sg13g2_tiehi"}]]
    }
}
set count 0
foreach load $loads {
    lassign $load iterm value
    set tie [odb::dbInst_create $block [dict get $tie_masters $value] "tie_$count"]
    set net [odb::dbNet_create $block "tie_net_$count"]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm [dict get $tie_pins $value]] connect $net
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    incr count
}
foreach inst $constant_tree {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}
puts "constants: $count pins on tie cells of their own, [llength $constant_tree] tie and tree cells removed"

# REPAIR
# The functional case analysis would keep scan_en out of the fanout repair, so it is lifted while the
# buffer trees are built.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALISE
detailed_placement
check_placement -verbose
global_connect

# SUPPLIES
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}
check_power_grid -net VDD -error_file $build/grid_vdd.rpt
check_power_grid -net VSS -error_file $build/grid_vss.rpt

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_limits.rpt
report_worst_slack -max -digits 3 > $build/place_summary.rpt
report_worst_slack -min -digits 3 >> $build/place_summary.rpt
report_tns -digits 3 >> $build/place_summary.rpt
report_design_area >> $build/place_summary.rpt

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
