# The bank row sets the die. The west and east strips, the south strip and the north trunk are added around it.
set bank_master [$db findMaster [lindex $block_masters 0]]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_count [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] [$bank_master getName]]]

set core_width [expr {$west_strip + $bank_count * $bank_width + ($bank_count - 1) * $bank_channel + $east_strip}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {$south_strip + $bank_height + $north_trunk}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
