# Cells and hold buffers of one top database by region: the south strip in 50 um bins of x, the north trunk, the west
# and east strips, and the bank channels, each cell by its origin; hold buffers are the cells named hold*.
# Run: DB=build/kura_emt/6_1_grt.odb openroad -no_init -exit flow/kura_emt/cell_regions.tcl
proc entry_value {entry key default} {
  if {[dict exists $entry $key]} {
    return [dict get $entry $key]
  }
  return $default
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kura_bank"} {
    set box [$inst getBBox]
    lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
if {[llength $banks] != 4} {
  error "[llength $banks] banks found, 4 expected"
}
set banks [lsort -real -index 0 $banks]
lassign [lindex $banks 0] west_x south_y - north_y
set east_x [lindex $banks end 2]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] x y
  if {$y < $south_y} {
    set region [format "south %3d-%3d um" [expr {int($x / 50) * 50}] [expr {int($x / 50) * 50 + 50}]]
  } elseif {$y >= $north_y} {
    set region north
  } elseif {$x < $west_x} {
    set region west
  } elseif {$x >= $east_x} {
    set region east
  } else {
    set region channels
  }
  set kind [expr {[string match hold* [$inst getName]] ? "hold" : "other"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict update counts $region entry {
    dict incr entry ${kind}_cells
    dict set entry ${kind}_area [expr {[entry_value $entry ${kind}_area 0.0] + $area}]
  }
}
puts [format "%-18s %11s %11s %12s %12s" region hold_cells hold_um2 other_cells other_um2]
foreach region [lsort [dict keys $counts]] {
  set entry [dict get $counts $region]
  puts [format "%-18s %11d %11.1f %12d %12.1f" $region [entry_value $entry hold_cells 0] \
    [entry_value $entry hold_area 0.0] [entry_value $entry other_cells 0] [entry_value $entry other_area 0.0]]
}
