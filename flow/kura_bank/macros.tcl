# Slot s keeps buckets 0 to 255 in macro 2s and 256 to 511 in macro 2s+1. The two face each other across the
# slot's channel: the lower macro is mirrored so that its pins, on the left edge, turn east.
# Slots 0 and 1 form the north row and slots 2 and 3 the south row, west to east.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# macro origins sit on 0.432 um in x and 2.16 um in y, common to the sites, rows and M4/M5 tracks
set pair_step [expr {2 * $macro_width + $slot_channel + 2 * $macro_halo}]
set north_y [expr {round(($core_middle + $row_gap / 2) / 2.16) * 2.16}]
set south_y [expr {round(($core_middle - $row_gap / 2 - $macro_height) / 2.16) * 2.16}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  if {![regexp $macro_index_pattern [$inst getName] -> index]} {
    error "macro [$inst getName] has no index in its name"
  }
  set slot [expr {$index / 2}]
  set upper [expr {$index % 2}]
  set x [expr {$core_left + ($slot % 2) * $pair_step + $upper * ($macro_width + $slot_channel)}]
  set x [expr {round($x / 0.432) * 0.432}]
  set y [expr {$slot < 2 ? $north_y : $south_y}]
  set orientation [expr {$upper ? "R0" : "MY"}]
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
