read_db build/kura_bank/4_place.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# hold buffers adding 12% to the cell area, named as repair_timing names them
set count [expr {int(ceil(0.12 * $cell_area / ([$buffer getWidth] * double([$buffer getHeight]))))}]
set core [$block getCoreArea]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $buffer hold$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "hold buffers added: $count"

file mkdir build/checks/cases
write_db build/checks/cases/targets_hold_buffers.odb
