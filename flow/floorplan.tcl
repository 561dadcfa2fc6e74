source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# SDFH has the pins of DFFHQN plus SI and SE, so odb cannot swap the master in place. SE goes to scan_en,
# which the SDC holds low, and SI to the flop's own QN, which loads QN as a chain will and needs no tie cells.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [[$inst getMaster] getName]]]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# core, macros and taps
# Taps follow the rows that the macros cut, so they are counted on a first pass and the core is sized again.
set tap_area 0.0
foreach pass {first final} {
  source flow/$level/floorplan.tcl
  source $platform_dir/openRoad/make_tracks.tcl
  source flow/$level/macros.tcl
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_master [$db findMaster $tap_cell]
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
      lappend taps $inst
    }
  }
  set tap_area [expr {[llength $taps] * double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
  if {$pass eq "first"} {
    foreach inst $taps {
      odb::dbInst_destroy $inst
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area + $tap_area) / $core_area}]
puts [format "core %.2f x %.2f um, taps %.1f um2, utilization %.2f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $tap_area [expr {100 * $utilization}]]

# layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# pins
source flow/$level/pins.tcl

# constants
# repair_tie_fanout puts each tie cell on its load pin. For a macro pin that is inside the macro, off the rows,
# where check_power_grid finds the cell unconnected, so such tie cells are left for global placement.
repair_tie_fanout -separation 0 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 0 [get_lib_pins */$tie_high_cell/H]
set macro_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $tie_low_cell $tie_high_cell]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        $inst setPlacementStatus UNPLACED
      }
    }
  }
  if {![$inst isPlaced]} {
    incr macro_ties
  }
}
puts "tie cells of macro pins left for placement: $macro_ties"

# strip fences
if {[file exists flow/$level/fences.tcl]} {
  source flow/$level/fences.tcl
}

report_design_area
write_db $build_dir/2_floorplan.odb
