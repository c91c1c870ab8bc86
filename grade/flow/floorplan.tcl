source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $plain_flop] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The flops are counted as the scan flops that replace them after the floorplan.
set scan_master [[ord::get_db] findMaster $scan_flop]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $plain_flop} { set master $scan_master }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts [format "outline: 53%% of this netlist would give a core of %.2f x %.2f um" $core_width $core_height]

# The outline was fixed at RTL freeze, and only the utilization printed below follows the netlist now.
lassign $core_size core_width core_height
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] die_x die_y die_right die_top
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] core_x core_y core_right core_top
set die_width [expr {$die_right - $die_x}]
set die_height [expr {$die_top - $die_y}]
puts [format "outline: cells and macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $die_width $die_height \
    [expr {100.0 * $cell_area / ($core_right - $core_x) / ($core_top - $core_y)}]]

# Tracks on the cells' pin grid in Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Lower-left corners are put on the site and row grid of the core.
proc on_grid {value origin pitch} {
    expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macro_names {macros pattern} {
    lsort [lmap inst $macros { if {![string match $pattern [$inst getName]]} continue; $inst getName }]
}
set banks [macro_names $macros u_response_bank_*]
set work [macro_names $macros u_work_memory*]
set buffers [macro_names $macros u_sample_buffer_*]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set work_master [[$block findInst $work] getMaster]
set buffer_master [[$block findInst [lindex $buffers 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set work_width [expr {double([$work_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# Response banks and work memory along the south edge, pins north.
set south_y [on_grid [expr {$core_y + $macro_margin}] $core_y $row_height]
set bank0_x [on_grid [expr {$core_x + $macro_margin}] $core_x $site_width]
set bank1_x [on_grid [expr {$bank0_x + $bank_width + $response_gap}] $core_x $site_width]
set work_x [on_grid [expr {$core_right - $macro_margin - $work_width}] $core_x $site_width]
place_macro -macro_name [lindex $banks 0] -location [list $bank0_x $south_y] -orientation MX -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank1_x $south_y] -orientation MX -exact
place_macro -macro_name $work -location [list $work_x $south_y] -orientation MX -exact

# Sample buffers in a west column, stacked down from the north edge as two pairs that face a channel.
set column_x $bank0_x
set buffer3_y [on_grid [expr {$core_top - $macro_margin - $buffer_height}] $core_y $row_height]
set buffer2_y [on_grid [expr {$buffer3_y - $sample_channel - $buffer_height}] $core_y $row_height]
set buffer1_y [on_grid [expr {$buffer2_y - $sample_pair_gap - $buffer_height}] $core_y $row_height]
set buffer0_y [on_grid [expr {$buffer1_y - $sample_channel - $buffer_height}] $core_y $row_height]
place_macro -macro_name [lindex $buffers 0] -location [list $column_x $buffer0_y] -orientation MX -exact
place_macro -macro_name [lindex $buffers 1] -location [list $column_x $buffer1_y] -orientation R0 -exact
place_macro -macro_name [lindex $buffers 2] -location [list $column_x $buffer2_y] -orientation MX -exact
place_macro -macro_name [lindex $buffers 3] -location [list $column_x $buffer3_y] -orientation R0 -exact

# KEEP-OUT
set keepout [list [expr {$die_x + $keepout_x * $die_width}] [expr {$die_y + $keepout_y * $die_height}] $die_right $die_top]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$keepout_dbu }
}

# Every macro must lie in the core, clear of the keep-out and of the other macros with their halos.
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < round($core_x * $dbu) || [$box yMin] < round($core_y * $dbu) ||
        [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
        error "macro $name lies outside the core"
    }
    if {[$box xMax] > [lindex $keepout_dbu 0] && [$box yMax] > [lindex $keepout_dbu 1]} {
        error "macro $name reaches into the keep-out"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set clear [expr {round(2 * $macro_halo * $dbu)}]
        set far [$other getBBox]
        if {[$box xMax] + $clear > [$far xMin] && [$far xMax] + $clear > [$box xMin] &&
            [$box yMax] + $clear > [$far yMin] && [$far yMax] + $clear > [$box yMin]} {
            error "macro $name is closer to [$other getName] than two halos"
        }
    }
    $inst setPlacementStatus FIRM
}

# ROWS
# Rows stop at the macro halos and at the keep-out, and slivers that no cell should use are dropped.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $sliver -row_min_height $sliver

# A row whose rail would touch the keep-out is cut as well, since the grid stops at its edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + [$box dy] <= [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set kept [expr {([lindex $keepout_dbu 0] - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$kept > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $kept [$site getWidth]
    }
}

# PINS
# The grade keeps the pins of release 1.1, shape for shape, so that both grades share one abstract. The table is
# written from the 1.1 layout by scripts/grade/pin_table.py.
set tech [ord::get_db_tech]
set table [open flow/pins.txt r]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer left bottom right top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin table names $name, which the netlist lacks" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom $right $top
    $pin setPlacementStatus PLACED
    incr placed
}
close $table
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "pin [$bterm getName] is not in the pin table" }
}
puts "pins: $placed placed from the table"

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
