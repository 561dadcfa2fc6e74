read_db build/kura_bank/2_floorplan.odb

# two of the eight SRAMs are left out of an unchanged core
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && $removed < 2} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

file mkdir build/checks/cases
write_db build/checks/cases/targets_utilization.odb
