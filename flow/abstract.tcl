source flow/settings.tcl

read_db $::env(VIEW_ODB)

# KEEP-OUT
# The keep-out is held by obstructions on every routing layer, which only keep the router out of the corner.
# They are taken off in this session, so that the abstract leaves the corner free for the chip's PLL.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_left [expr {round([$die xMin] + $keepout_x * [$die dx])}]
set keepout_bottom [expr {round([$die yMin] + $keepout_y * [$die dy])}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_left - 1 && [$box yMin] >= $keepout_bottom - 1} { odb::dbObstruction_destroy $obstruction }
}

set lef $::env(VIEW_LEF)
file mkdir [file dirname $lef]
write_abstract_lef $lef

# OUTLINE
# SIZE still gives the whole rectangle, so the block's L is added as two rectangles on the overlap layer. A
# chip placer then lets the PLL overlap the block's rectangle in the corner.
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set width [$die dx]
set height [$die dy]
set left [expr {$keepout_left - [$die xMin]}]
set bottom [expr {$keepout_bottom - [$die yMin]}]
set outline [list \
    "    LAYER OVERLAP ;" \
    "      RECT 0 0 [microns $width] [microns $bottom] ;" \
    "      RECT 0 [microns $bottom] [microns $left] [microns $height] ;"]

set file [open $lef]
set lines [split [read $file] \n]
close $file
set at [lsearch -exact $lines "  OBS"]
if {$at < 0} { error "$lef has no OBS section for the outline" }
set file [open $lef w]
puts -nonewline $file [join [linsert $lines [expr {$at + 1}] {*}$outline] \n]
close $file
puts [format "outline: L of %.2f x %.2f um without the keep-out from (%.2f, %.2f)" \
    [microns $width] [microns $height] [microns $left] [microns $bottom]]
