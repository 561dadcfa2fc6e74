read_db $::env(BUILD_DIR)/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the offscreen viewer has no window to fit, so the area is given
save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  [file normalize $::env(BUILD_DIR)/reports/4_place.png]
exit
