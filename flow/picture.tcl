read_db $::env(RUN_DIR)/place.odb

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
# The viewer leaves out cells smaller than a pixel, so the picture is drawn
# at 0.1 um a pixel and scaled down afterwards.
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.1 $::env(RUN_DIR)/place_full.png
exit
