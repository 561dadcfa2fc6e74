source flow/setup.tcl
read_db $build_dir/4_scan.odb
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a level with a clock structure of its own builds it in its own script
if {[file exists flow/$level/clock_tree.tcl]} {
  source flow/$level/clock_tree.tcl
  write_db $build_dir/5_1_cts.odb
  exit
}

# macro clock pins
# The tree builder gives macros a tree of their own, which clocks them far earlier than the registers. Their clock
# pins are taken off the net here and hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets

# The macros push some branch buffers far from their leaves, whose clock slew then passes 100 ps.
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

# The macros are still off the tree, so the SDC is read without the checks of read_constraints.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# register leaves
proc leaf_arrivals {} {
  set slow 0.0
  set fast 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
      incr count
    }
  }
  list [expr {$slow / $count}] [expr {$fast / $count}]
}

proc distance {term x y} {
  lassign [$term getAvgXY] found term_x term_y
  expr {(abs($term_x - $x) + abs($term_y - $y)) / double($::dbu)}
}

proc term_pin {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

# macro taps
# Each macro clock pin hangs on an ungated register tree net through two buffers, one at the tree pin nearest the
# macro and one at the macro, so that the tree sees one buffer input and the long wire ends in another. The net
# that best gives the planned offset at both corners is kept, the fast offset scaled by the ratio of the leaf
# arrivals.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_.*clk_regs$} [$inst getName]]} {
    lappend tree_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
}
# Database handles sort by their address, which changes from run to run, so lists are ordered by name.
set tree_nets [lmap name [lsort -unique [lmap net $tree_nets {$net getName}]] {$block findNet $name}]

lassign [leaf_arrivals] leaf_slow leaf_fast
set target_slow [expr {$leaf_slow - $macro_clock_offset}]
set target_fast [expr {$leaf_fast - $macro_clock_offset * $leaf_fast / $leaf_slow}]
puts [format "register leaves at %.1f ps slow, %.1f ps fast, macro targets %.1f and %.1f ps" \
  $leaf_slow $leaf_fast $target_slow $target_fast]

proc add_buffer {name master net location} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# link repeaters
# A link is one wire from its tap buffer to the buffer or leaf at its end. The transition at its end grows with the
# square of its length and is set by the wire more than by the driver: on this floorplan a link of 124 um ends over
# the 60 ps clock path limit at every corner. A link longer than clock_link_length is cut into equal parts by
# repeaters on the straight line between its ends, each part on a net of its own.
proc link_repeaters {length} {
  expr {$length > $::clock_link_length ? int(ceil($length / $::clock_link_length)) - 1 : 0}
}

proc repeat_link {prefix tap end_term} {
  global block db clock_link_repeater dbu
  set net [[$tap findITerm Y] getNet]
  lassign [[$tap findITerm Y] getAvgXY] found x0 y0
  lassign [$end_term getAvgXY] found x1 y1
  set count [link_repeaters [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set location [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    set next [odb::dbNet_create $block ${prefix}_$k]
    $next setSigType CLOCK
    $end_term disconnect
    $end_term connect $next
    set repeater [add_buffer ${prefix}_repeater_$k $clock_link_repeater $net $location]
    [$repeater findITerm Y] connect $next
    set net $next
  }
  return $count
}

# The two stages are estimated from the tree pin's arrival and the link length, fitted at both corners on this
# floorplan. Timing of cells added in this session is not trusted, because the macro net then shows no slew.
set stage_slow {68.0 0.35}
set stage_fast {33.0 0.30}
# Each link repeater adds its own delay and takes part of the wire's, slow and fast (ps). The figures are estimated
# from the buffer and wire delays, not fitted.
set repeater_delay {10.0 5.0}

# estimated clock arrival at a link's end, slow and fast: the tree pin's arrival plus each corner's stage model
# {fixed ps, ps per um} over the link's length, plus its repeaters
proc link_arrivals {pin length model_slow model_fast} {
  set repeaters [link_repeaters $length]
  list [expr {[get_property $pin arrival_max_rise] + [lindex $model_slow 0] + [lindex $model_slow 1] * $length \
      + $repeaters * [lindex $::repeater_delay 0]}] \
    [expr {[get_property $pin arrival_min_rise] + [lindex $model_fast 0] + [lindex $model_fast 1] * $length \
      + $repeaters * [lindex $::repeater_delay 1]}]
}

set link_length 150.0
set index 0
foreach inst $macros {
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_error 1e9
  foreach net $tree_nets {
    set nearest [lindex [$net getITerms] 0]
    foreach term [$net getITerms] {
      if {[distance $term $pin_x $pin_y] < [distance $nearest $pin_x $pin_y]} {
        set nearest $term
      }
    }
    set length [distance $nearest $pin_x $pin_y]
    if {$length > $link_length} {
      continue
    }
    set pin [term_pin $nearest]
    lassign [link_arrivals $pin $length $stage_slow $stage_fast] slow fast
    set error [expr {abs($slow - $target_slow) + abs($fast - $target_fast)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $nearest]
    }
  }

  lassign $best net nearest
  set macro_net [odb::dbNet_create $block macro_clock_$index]
  set link_net [odb::dbNet_create $block macro_clock_link_$index]
  $macro_net setSigType CLOCK
  $link_net setSigType CLOCK
  $clock_pin connect $macro_net
  set step [expr {round(($macro_halo + 1.0) * $dbu)}]
  set side [expr {$pin_x - [[$inst getBBox] xMin] < [[$inst getBBox] xMax] - $pin_x ? -1 : 1}]
  set buffer [add_buffer macro_clock_buffer_$index $macro_clock_buffer $link_net \
    [list [expr {$pin_x + $side * $step}] [expr {$pin_y - $step}]]]
  [$buffer findITerm Y] connect $macro_net
  lassign [$nearest getAvgXY] found x y
  set tap [add_buffer macro_clock_tap_$index $clock_root_buffer $net [list $x $y]]
  [$tap findITerm Y] connect $link_net
  set repeaters [repeat_link macro_clock_link_$index $tap [$buffer findITerm A]]
  puts [format "%s taps %s, estimated %.1f ps off the targets, %d link repeaters" [$inst getName] [$net getName] \
    $best_error $repeaters]
  incr index
}

# port register leaves
# The result registers at the north edge end the longest branches and run about 45 ps behind the mean at the slow
# corner, past the 5% that port registers may stray. Each of their leaves is fed from a tap buffer on the tree net
# that puts its registers nearest the mean at both corners, where that beats its present place.
proc driver_inst {net} {
  set term [$net getFirstOutput]
  expr {$term eq "NULL" ? "" : [$term getInst]}
}
set port_registers {}
foreach cell [get_fanin -to [get_ports $balanced_outputs] -startpoints_only -only_cells] {
  lappend port_registers [sta::sta_to_db_inst $cell]
}
set port_leaves {}
foreach inst [lmap name [lsort -unique [lmap inst $port_registers {$inst getName}]] {$block findInst $name}] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set leaf [driver_inst [$clock getNet]]
  if {$leaf ne "" && [string match clkbuf_leaf* [$leaf getName]]} {
    lappend port_leaves $leaf
  }
}
set port_leaves [lmap name [lsort -unique [lmap leaf $port_leaves {$leaf getName}]] {$block findInst $name}]
set upper_nets [lsearch -all -inline -not -regexp [lmap net $tree_nets {$net getName}] {leaf}]
set tap_slow {25.0 0.15}
set tap_fast {15.0 0.12}
set index 0
foreach leaf $port_leaves {
  set input [$leaf findITerm A]
  lassign [$input getAvgXY] found pin_x pin_y
  set input_pin [get_pins [$leaf getName]/A]
  set slow_total 0.0
  set fast_total 0.0
  set loads 0
  foreach term [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set pin [term_pin $term]
      set slow_total [expr {$slow_total + [get_property $pin arrival_max_rise]}]
      set fast_total [expr {$fast_total + [get_property $pin arrival_min_rise]}]
      incr loads
    }
  }
  set want_slow [expr {[get_property $input_pin arrival_max_rise] - ($slow_total / $loads - $leaf_slow)}]
  set want_fast [expr {[get_property $input_pin arrival_min_rise] - ($fast_total / $loads - $leaf_fast)}]
  set current [[$input getNet] getName]
  set best ""
  set best_error 1e9
  foreach name $upper_nets {
    set net [$block findNet $name]
    if {$name eq $current} {
      continue
    }
    set nearest [lindex [$net getITerms] 0]
    foreach term [$net getITerms] {
      if {[distance $term $pin_x $pin_y] < [distance $nearest $pin_x $pin_y]} {
        set nearest $term
      }
    }
    set length [distance $nearest $pin_x $pin_y]
    set pin [term_pin $nearest]
    lassign [link_arrivals $pin $length $tap_slow $tap_fast] slow fast
    set error [expr {abs($slow - $want_slow) + abs($fast - $want_fast)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $nearest]
    }
  }
  set stay_error [expr {abs([get_property $input_pin arrival_max_rise] - $want_slow) \
    + abs([get_property $input_pin arrival_min_rise] - $want_fast)}]
  if {$best eq "" || $best_error >= $stay_error} {
    continue
  }
  lassign $best net nearest
  set link_net [odb::dbNet_create $block port_clock_link_$index]
  $link_net setSigType CLOCK
  $input disconnect
  $input connect $link_net
  lassign [$nearest getAvgXY] found x y
  set tap [add_buffer port_clock_tap_$index $clock_root_buffer $net [list $x $y]]
  [$tap findITerm Y] connect $link_net
  set repeaters [repeat_link port_clock_link_$index $tap $input]
  puts [format "%s moves to %s, estimated %.1f ps off the mean against %.1f, %d link repeaters" [$leaf getName] \
    [$net getName] $best_error $stay_error $repeaters]
  incr index
}

# The macro and port clock buffers are legalized once and then held, so that later repairs cannot pull them away.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(macro|port)_clock_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build_dir/5_1_cts.odb
