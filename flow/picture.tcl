source $::env(KIT_SETTINGS)
source $::env(LEVEL_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $partition_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# The view has no size of its own when nothing was drawn yet, so give the die.
# Cells narrower than a pixel are not drawn, so a pixel stays under a row height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set resolution $::env(PICTURE_RESOLUTION)

gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution $resolution $::env(PICTURE)
