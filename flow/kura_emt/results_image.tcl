read_db $::env(BUILD_DIR)/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# bank result registers in one colour, the trunk middle's delay-line registers in another
select -type Inst -name u_east.bank_* -highlight 0
select -type Inst -name u_east.key* -highlight 1

save_image -width 600 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  [file normalize $::env(BUILD_DIR)/reports/4_place_results.png]
exit
