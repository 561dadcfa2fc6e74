# cells of one box of a level's database, by module and by master
# usage: LEVEL=kura_emt BUILD_DIR=build/kura_emt BOX_DB=6_1_grt BOX="x1 y1 x2 y2" (um) openroad -no_init -exit scripts/box_cells.tcl
source flow/setup.tcl
read_db $build_dir/$::env(BOX_DB).odb

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
lassign $::env(BOX) x1 y1 x2 y2
set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]

set by_module [dict create]
set by_master [dict create]
set cells 0
set pins 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set bbox [$inst getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $scale}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $scale}]
  if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($scale) / $scale}]
  set name [$inst getName]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    regexp {^[A-Za-z]+} $name module
  } else {
    set module [join [lrange $parts 0 end-1] .]
  }
  dict incr by_module $module
  incr pins [llength [$inst getITerms]]
  dict incr by_master [$master getName]
  incr cells
  set area [expr {$area + $cell_area}]
}

if {$cells == 0} {
  puts "FAIL: no cells in the box $x1 $y1 $x2 $y2"
  exit 1
}
puts [format "box %s: %d cells, %.1f um2 of cells, %.1f%% of the box, %d pins, %.2f pins per um2" $::env(BOX) \
  $cells $area [expr {100.0 * $area / $box_area}] $pins [expr {double($pins) / $box_area}]]
puts "cells by module or name prefix"
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
  puts [format "  %6d %s" $count $module]
}
puts "cells by master (first 25)"
foreach {master count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_master] 0 49] {
  puts [format "  %6d %s" $count $master]
}
