source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The image spans the die exactly, so that the marks of the added cells can be placed on it by their DEF places.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }] \
    -width 1600 $::env(PICTURE_PNG)
