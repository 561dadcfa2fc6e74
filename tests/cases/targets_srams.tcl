read_db build/kura_bank/4_place.odb

# one SRAM of the bank is left out
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    break
  }
}

file mkdir build/checks/cases
write_db build/checks/cases/targets_srams.odb
