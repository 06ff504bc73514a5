read_db $::env(PICTURE_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
# Cells, SRAMs and the M5 and M6 straps; the M1 and M2 rails would hide the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
# Fill and decap cells would cover the logic of a routed layout
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Offscreen, save_image writes nothing unless it is given the area
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $::env(PICTURE_PNG)
