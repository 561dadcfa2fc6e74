read_db build/kura_bank/4_place.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# 60,000 more cells in each bank, which takes the design past the levels' ceilings together
set core [$block getCoreArea]
for {set i 0} {$i < 60000} {incr i} {
  set inst [odb::dbInst_create $block $buffer extra$i]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}

file mkdir build/checks/cases
write_db build/checks/cases/targets_cells.odb
