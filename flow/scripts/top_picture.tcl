read_db $::env(PICTURE_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
# Cells and macros alone; the straps over the partitions would hide the spine's cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Offscreen, save_image writes nothing unless it is given the area. Below about 0.2 um a pixel
# the cells are not drawn.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 2400 $::env(PICTURE_PNG)
