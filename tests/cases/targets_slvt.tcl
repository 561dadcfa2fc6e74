read_db build/kura_bank/4_place.odb
set db [ord::get_db]

# every cell with an SLVT twin of the same footprint takes it
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

file mkdir build/checks/cases
write_db build/checks/cases/targets_slvt.odb
