# The core is as wide as the two macro pairs with their slot channels, and as tall as the utilization asks.
set macro_master [$db findMaster [lindex $macro_masters 0]]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set core_width [expr {4 * $macro_width + 2 * $slot_channel + 2 * $macro_halo}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {($cell_area + $macro_area + $tap_area) / $core_utilization / $core_width}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
