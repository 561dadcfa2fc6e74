# Placement density heat map of one stage's database, in 5 um bins, with the nets hidden.
# Run: STAGE=6_1_grt QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/kura_emt/density_image.tcl
# It draws build/kura_emt/reports/STAGE_density.png at 1,400 pixels wide; runs/kura_emt_grt_density.png is that of
# 6_1_grt scaled to 1,000 pixels by ImageMagick (convert -resize 1000x -colors 256).
read_db build/kura_emt/$::env(STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
save_image -width 1400 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  [file normalize build/kura_emt/reports/$::env(STAGE)_density.png]
exit
