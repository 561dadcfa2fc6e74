read_db build/kura_emt/4_place.odb
set block [ord::get_db_block]

# the easternmost bank moves 8 um further east
set east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kura_bank" && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
    set east $inst
  }
}
lassign [$east getLocation] x y
set status [$east getPlacementStatus]
$east setPlacementStatus PLACED
$east setLocation [expr {$x + 8 * [$block getDbUnitsPerMicron]}] $y
$east setPlacementStatus $status

file mkdir build/checks/cases
write_db build/checks/cases/targets_channels.odb
