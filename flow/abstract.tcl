source flow/settings.tcl

read_db $::env(VIEW_ODB)

# KEEP-OUT
# The keep-out is held by obstructions on every routing layer, which only keep the router out of the corner.
# They are taken off in this session, so that the abstract leaves the corner free for the chip's PLL.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_left [expr {[$die xMin] + $keepout_x * [$die dx] - 1}]
set keepout_bottom [expr {[$die yMin] + $keepout_y * [$die dy] - 1}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_left && [$box yMin] >= $keepout_bottom} { odb::dbObstruction_destroy $obstruction }
}

set lef $::env(VIEW_LEF)
file mkdir [file dirname $lef]
write_abstract_lef $lef
