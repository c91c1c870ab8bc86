source flow/settings.tcl

foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $build/9_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
set_propagated_clock [all_clocks]

# TIMING AS SIGNED OFF
# The router gives the long wires their final length, which the estimates of earlier stages do not know, so
# the repair starts from the extraction of the routed layout.
read_extracted $build/9_route
report_stage eco_before

# REPAIR
# Repairs run against the extracted corners. A net that repair changes is timed from its global route until
# it is routed again.
set block [ord::get_db_block]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_slew
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# LEGALISE
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# REROUTE
# Every net on a cell that is new, resized or moved loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, [dict size $changed] nets rerouted"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
check_antennas -report_file $build/eco_antennas.rpt

write_db $build/9_eco.odb
write_def $build/9_eco.def
