source flow/setup.tcl
source flow/revision_b_count.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# the start database with 400 cells moved to another threshold voltage, over the 346 that Revision B may resize
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$swapped == 400 || [$master isSequential] || ![regexp {^(.*)_R$} [$master getName] - base]} {
    continue
  }
  set other [$db findMaster ${base}_L]
  if {$other ne "NULL" && [$other getWidth] == [$master getWidth]} {
    $inst swapMaster $other
    incr swapped
  }
}
puts "cells swapped: $swapped"
revision_b_changes $::env(ECO_START) $block $build_dir/reports/revision_b_over_limit.rpt
