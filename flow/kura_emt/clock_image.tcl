read_db $::env(BUILD_DIR)/5_cts.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# trunk, branch and delay buffers in one colour, the stock trees below the taps in another
select -type Inst -name clock_* -highlight 0
select -type Inst -name clkbuf_* -highlight 1

save_image -width 1200 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  [file normalize $::env(BUILD_DIR)/reports/5_cts_clock.png]
exit
