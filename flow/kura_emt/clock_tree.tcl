set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stage_step [expr {round($clock_stage_length * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [center [$term getInst]]
  }
  list $x $y
}

# bank row and hub
set banks {}
set register_files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $block_masters} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  } elseif {$master in $macro_masters} {
    lappend register_files $inst
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set bank_west [[[lindex $banks 0] getBBox] xMin]
set bank_east [[[lindex $banks end] getBBox] xMax]
set bank_bottom [[[lindex $banks 0] getBBox] yMin]
set bank_top [[[lindex $banks 0] getBBox] yMax]
set middle_bank [expr {[llength $banks] / 2}]
set hub_x [expr {([[[lindex $banks [expr {$middle_bank - 1}]] getBBox] xMax] + [[[lindex $banks $middle_bank] getBBox] xMin]) / 2}]
set hub_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Branches run east-west in the north trunk or in the row just under the banks, above the register files.
set north_band [expr {($bank_top + $halo + [$core yMax]) / 2}]
set south_band [expr {$bank_bottom - $halo - 2 * $row_height}]

# clock gates
# Synthesis maps the gates to one threshold voltage; a level that sets clock_gate_vt moves them to another, as its
# clock buffers.
if {[info exists clock_gate_vt]} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regsub {^(ICGx[0-9]+_ASAP7_75t_)[A-Z]+$} $master "\\1$clock_gate_vt" twin] && $twin ne $master} {
      replace_cell [$inst getName] $twin
      incr moved
    }
  }
  puts "clock gates moved to $clock_gate_vt: $moved"
}

# register groups, shared with the scan stage
source flow/kura_emt/clock_groups.tcl
clock_group_init $block

# paths and stages
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc path_to {band target} {
  global hub_x hub_y
  lassign $target x y
  list [list $hub_x $hub_y] [list $hub_x $band] [list $x $band] [list $x $y]
}

proc path_length {points} {
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    incr length [manhattan [lindex $points [expr {$index - 1}]] [lindex $points $index]]
  }
  return $length
}

proc point_at {points distance} {
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg && $leg > 0} {
      set fraction [expr {double($distance) / $leg}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

# Every branch starts with a buffer at the hub, which keeps the hub net short. A branch shorter than the longest
# walks part of its path out and back first, so that every branch has the same number of stages and about the same
# wire. Each turn falls on a buffer, so every stage keeps its full length.
proc stage_positions {points stages} {
  global stage_step
  set segments [expr {$stages - 1}]
  set length [path_length $points]
  set folds 0
  set best_error ""
  for {set count 0} {3 * $count <= $segments - 1} {incr count} {
    set step [expr {double($length) / ($segments - 2 * $count)}]
    set error [expr {abs($step - $stage_step)}]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set folds $count
    }
  }
  set step [expr {double($length) / max(1, $segments - 2 * $folds)}]
  set positions [list [lindex $points 0]]
  for {set index 1} {$index <= $segments} {incr index} {
    if {$index <= $folds} {
      set along [expr {$index * $step}]
    } elseif {$index <= 2 * $folds} {
      set along [expr {(2 * $folds - $index) * $step}]
    } else {
      set along [expr {($index - 2 * $folds) * $step}]
    }
    lappend positions [point_at $points $along]
  }
  return $positions
}

proc add_buffer {name master input location} {
  global block db
  set master [$db findMaster $master]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  lassign $location x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Each branch ends in a net of its own, which keeps its loads when the stages in front of it are built again.
proc build_branch {name positions {start ""}} {
  global hub_net clock_stage_buffer
  set tap [odb::dbNet_create $::block clock_${name}_tap]
  $tap setSigType CLOCK
  set net [expr {$start eq "" ? $hub_net : $start}]
  set index 0
  foreach position $positions {
    set buffer [add_buffer clock_${name}_$index $clock_stage_buffer $net $position]
    if {$index == [llength $positions] - 1} {
      set net $tap
    } else {
      set net [add_net clock_${name}_$index]
    }
    [$buffer findITerm Y] connect $net
    incr index
  }
  return $tap
}

proc rebuild_branch {name positions} {
  global block hub_net clock_stage_buffer
  set tap [$block findNet clock_${name}_tap]
  set index 0
  while {[set buffer [$block findInst clock_${name}_$index]] ne "NULL"} {
    odb::dbInst_destroy $buffer
    if {[set net [$block findNet clock_${name}_$index]] ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr index
  }
  set net $hub_net
  set index 0
  foreach position $positions {
    set buffer [add_buffer clock_${name}_$index $clock_stage_buffer $net $position]
    set net [expr {$index == [llength $positions] - 1 ? $tap : [add_net clock_${name}_$index]}]
    [$buffer findITerm Y] connect $net
    incr index
  }
}

# sinks
# Registers and clock gates of a group get separate branches, because a gated register sits a gate and a second
# tree further down. The register files and the banks come off the net and get a branch each, which ends at
# their clock pins.
set clock_term [$block findBTerm $clock_port]
set root [$clock_term getNet]
set branch_sinks [dict create]
set branch_kind [dict create]
foreach term [$root getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  $term disconnect
  if {[$master isBlock]} {
    set name [expr {[$master getName] in $block_masters ? "bank" : "memory"}]_[llength [dict keys $branch_kind]]
    foreach other [dict keys $branch_kind] {
      if {[dict get $branch_kind $other] eq [list pin $inst]} {
        set name $other
      }
    }
    dict set branch_kind $name [list pin $inst]
    dict lappend branch_sinks $name $term
    continue
  }
  lassign [term_xy $term] x y
  set name [clock_group $x $y]
  if {[string match ICG* [$master getName]]} {
    append name _gates
  }
  dict set branch_kind $name group
  dict lappend branch_sinks $name $term
}

# trunk
# From the pin at the middle of the south edge up the middle channel to the hub at the die centre.
set pin_box [[lindex [$clock_term getBPins] 0] getBBox]
set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk [list $pin_xy [list $hub_x [lindex $pin_xy 1]] [list $hub_x $hub_y]]
set trunk_stages [expr {int(ceil(double([path_length $trunk]) / $stage_step))}]
set net $root
for {set index 0} {$index < $trunk_stages} {incr index} {
  set buffer [add_buffer clock_trunk_$index $clock_stage_buffer $net \
    [point_at $trunk [expr {$index * [path_length $trunk] / $trunk_stages}]]]
  set net [add_net clock_trunk_$index]
  [$buffer findITerm Y] connect $net
}
set hub [add_buffer clock_hub $clock_hub_buffer $net [list $hub_x $hub_y]]
set hub_net [add_net clock_hub]
[$hub findITerm Y] connect $hub_net

# branch paths
set paths [dict create]
set longest 0
dict for {name terms} $branch_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [term_xy $term] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target [list [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]]
  set band [expr {[lindex $target 1] > $hub_y ? $north_band : $south_band}]
  dict set paths $name [path_to $band $target]
  set longest [expr {max($longest, [path_length [dict get $paths $name]])}]
}
set stages [expr {int(ceil(double($longest) / $stage_step)) + 1}]
puts [format "clock hub at (%.1f, %.1f) um, %d trunk stages, %d stages on every branch, longest branch %.1f um" \
  [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}] $trunk_stages $stages [expr {$longest / double($dbu)}]]

set branch_stages [dict create]
set tap_nets {}
set shared_gates [dict create]
# A gated register sits a gate and a second tree below its branch, so the branches of the gates start two stages
# short. A bank's own tree is about half of the top's insertion delay, so its branch takes the shortest path with
# stages half as long again as the others, and sets the arrival that every other branch is brought to.
# With clock_shared_gates, a group's free registers hang from the stages of its gates branch and keep only a last
# stage of their own beside the gates' last one, so that the derate between free and gated registers of one group
# falls on one stage and the chains in front of the taps instead of on two whole branches. The gates are built first.
set order [concat [lsearch -all -inline [dict keys $paths] *_gates] [lsearch -all -inline -not [dict keys $paths] *_gates]]
foreach name $order {
  set path [dict get $paths $name]
  set gates ${name}_gates
  if {[info exists clock_shared_gates] && $clock_shared_gates && [dict get $branch_kind $name] eq "group"
      && [dict exists $branch_stages $gates]} {
    set last [$block findInst clock_${gates}_[expr {[dict get $branch_stages $gates] - 1}]]
    set tap [build_branch $name [list [center $last]] [[$last findITerm A] getNet]]
    foreach term [dict get $branch_sinks $name] {
      $term connect $tap
    }
    dict set branch_stages $name 1
    dict set shared_gates $gates $name
    lappend tap_nets [$tap getName]
    continue
  }
  if {[string match bank_* $name]} {
    set count [expr {max(2, int(ceil([path_length $path] / (1.5 * $stage_step))) + 1)}]
  } elseif {[string match *_gates $name]} {
    set count [expr {$stages - 2}]
  } else {
    set count $stages
  }
  set tap [build_branch $name [stage_positions $path $count]]
  foreach term [dict get $branch_sinks $name] {
    $term connect $tap
  }
  dict set branch_stages $name $count
  if {[dict get $branch_kind $name] eq "group"} {
    lappend tap_nets [$tap getName]
  }
}

# Each gated net needs its own entry, or the tree builder leaves it unbuffered.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set other_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$name ne $clock_port} {
      lappend other_roots [[[$block findBTerm $name] getNet] getName]
    }
  }
}

# group trees
# repair_clock_nets is left out, because it would cut every branch stage in two.
clock_tree_synthesis -clk_nets [concat $tap_nets $gated_nets [lsort -unique $other_roots]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
detailed_placement
set ::clock_tree_built 1

# bank latency
# The bank views carry the insertion delay from the clock pin to the bank's registers as clock tree path arcs, and
# the bank pin is clocked the middle of their range ahead of the register leaves.
proc clock_tree_path {lib} {
  set text [read [set channel [open $lib]]]
  close $channel
  set bounds {}
  foreach kind {min max} {
    if {![regexp -indices "${kind}_clock_tree_path" $text place]
        || ![regexp -start [lindex $place 1] {values\s*\(\s*"([^"]*)"} $text -> values]} {
      return ""
    }
    set numbers [split [string map {" " ""} $values] ,]
    lappend bounds [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
  }
  expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}
}

set bank_latency [dict create slow 0.0 fast 0.0]
foreach corner {slow fast} {
  set lib [string map [list _slow.lib _$corner.lib] [lindex $block_slow_libs 0]]
  set latency [clock_tree_path $lib]
  if {$latency eq "" || $latency > $clock_period / 2} {
    puts "WARNING: $lib gives no usable clock tree path, so the banks are balanced as registers"
  } else {
    dict set bank_latency $corner $latency
  }
}
# A level that sets bank_latency_source takes the bank's latency as the clock balance does (flow/kura_emt/clock_balance.tcl).
if {[info exists bank_latency_source] && $bank_latency_source ne "clock_tree_path"} {
  source flow/kura_emt/clock_balance.tcl
  balance_bank_latency
}
puts [format "bank insertion delay %.1f ps slow, %.1f ps fast" [dict get $bank_latency slow] [dict get $bank_latency fast]]

# branch arrivals
# A branch's arrival is the mean over the core_clk registers below it, the bank's clock pin plus its insertion
# delay, or the register file's clock pin plus the planned macro offset.
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} {
    return $branch_cache($name)
  }
  set result ""
  if {[regexp {^clock_(.*)_tap$} $name -> branch]} {
    set result $branch
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set result [branch_of [$input getNet]]
      }
    }
  }
  set branch_cache($name) $result
  return $result
}

proc branch_arrivals {} {
  global block branch_kind bank_latency macro_clock_offset branch_cache
  array unset branch_cache
  estimate_parasitics -placement
  read_sdc $::env(SDC_FILE)
  set sums [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set branch [branch_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    dict lappend sums $branch [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  dict for {name kind} $branch_kind {
    if {[lindex $kind 0] ne "pin"} {
      continue
    }
    set inst [lindex $kind 1]
    foreach term [dict get $::branch_sinks $name] {
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set slow [get_property $pin arrival_max_rise]
      set fast [get_property $pin arrival_min_rise]
      if {[[$inst getMaster] getName] in $::block_masters} {
        dict lappend sums $name [list [expr {$slow + [dict get $bank_latency slow]}] \
          [expr {$fast + [dict get $bank_latency fast]}]]
      } else {
        dict lappend sums $name [list [expr {$slow + $macro_clock_offset}] [expr {$fast + $macro_clock_offset / 2.0}]]
      }
    }
  }
  set result [dict create]
  dict for {name list} $sums {
    set slow [expr {[tcl::mathop::+ {*}[lmap pair $list {lindex $pair 0}]] / [llength $list]}]
    set fast [expr {[tcl::mathop::+ {*}[lmap pair $list {lindex $pair 1}]] / [llength $list]}]
    dict set result $name [list $slow $fast [llength $list]]
  }
  return $result
}

# balance
# Every branch is brought to the latest register or bank branch by a chain of buffers in front of its tap. The
# chains gain less from the fast corner than the banks' own trees, whose delay has more wire in it, so the count
# splits the error evenly between the corners. A branch that must come earlier than its stages allow is built
# again with fewer stages first.
proc set_delay {name count} {
  global block clock_stage_buffer branch_stages
  set last [$block findInst clock_${name}_[expr {[dict get $branch_stages $name] - 1}]]
  set tap [$block findNet clock_${name}_tap]
  set index 0
  while {[set buffer [$block findInst clock_${name}_delay_$index]] ne "NULL"} {
    odb::dbInst_destroy $buffer
    if {[set net [$block findNet clock_${name}_delay_$index]] ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr index
  }
  [$last findITerm Y] disconnect
  lassign [$last getLocation] x y
  set net [add_net clock_${name}_delay_0]
  [$last findITerm Y] connect $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer clock_${name}_delay_$index $clock_stage_buffer $net [list $x $y]]
    set net [expr {$index == $count - 1 ? $tap : [add_net clock_${name}_delay_[expr {$index + 1}]]}]
    [$buffer findITerm Y] connect $net
  }
  if {$count == 0} {
    odb::dbNet_destroy $net
    [$last findITerm Y] connect $tap
  }
}

set hub_pin [get_pins clock_hub/Y]
set delays [dict create]
set first [dict create]
set report [open $build_dir/reports/5_1_cts_branches.rpt w]
for {set round 1} {$round <= 3} {incr round} {
  set measured [branch_arrivals]
  if {$round == 1} {
    set target_slow ""
    dict for {name figures} $measured {
      if {$name ne "" && ![string match memory_* $name]} {
        lassign $figures slow fast
        if {$target_slow eq "" || $slow > $target_slow} {
          set target_slow $slow
          set target_fast $fast
        }
      }
    }
  }
  set hub_slow [get_property $hub_pin arrival_max_rise]
  set hub_fast [get_property $hub_pin arrival_min_rise]
  puts $report [format "round %d: target %.1f ps slow, %.1f ps fast, hub %.1f and %.1f ps" $round $target_slow \
    $target_fast $hub_slow $hub_fast]
  puts $report [format "  %-18s %6s %6s %6s %9s %9s" branch stages delay sinks slow_ps fast_ps]
  dict for {name figures} $measured {
    if {$name eq ""} {
      continue
    }
    lassign $figures slow fast registers
    set current [dict get $branch_stages $name]
    set count [expr {[dict exists $delays $name] ? [dict get $delays $name] : 0}]
    puts $report [format "  %-18s %6d %6d %6d %+9.1f %+9.1f" $name $current $count $registers \
      [expr {$slow - $target_slow}] [expr {$fast - $target_fast}]]
    if {$round == 3} {
      continue
    }

    # a buffer's delay, measured once a chain exists
    set step_slow 18.0
    set step_fast 10.0
    if {$round == 2 && $count > 0} {
      lassign [dict get $first $name] slow_before fast_before
      set step_slow [expr {max(5.0, ($slow - $slow_before) / $count)}]
      set step_fast [expr {max(3.0, ($fast - $fast_before) / $count)}]
    }
    dict set first $name [list $slow $fast]
    set stage_slow [expr {([get_property [get_pins clock_${name}_[expr {$current - 1}]/Y] arrival_max_rise] - $hub_slow) / $current}]
    if {$round == 1 && $slow - $target_slow > $stage_slow / 2 && $current > 2 && ![dict exists $shared_gates $name]} {
      set fewer [expr {max(2, $current - int(ceil(($slow - $target_slow) / $stage_slow)))}]
      rebuild_branch $name [stage_positions [dict get $paths $name] $fewer]
      dict set branch_stages $name $fewer
      dict set first $name [list [expr {$slow - ($current - $fewer) * $stage_slow}] \
        [expr {$fast - ($current - $fewer) * $stage_slow * $step_fast / $step_slow}]]
      continue
    }
    set best $count
    set best_error ""
    for {set new 0} {$new <= 30} {incr new} {
      set error [expr {max(abs($slow + ($new - $count) * $step_slow - $target_slow), \
        abs($fast + ($new - $count) * $step_fast - $target_fast))}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best $new
      }
    }
    if {$best != $count || $round == 1} {
      set_delay $name $best
      dict set delays $name $best
      if {$round == 1} {
        dict set first $name [list [expr {$slow - $count * $step_slow}] [expr {$fast - $count * $step_fast}]]
      }
    }
  }
  detailed_placement
}
close $report
puts [read [open $build_dir/reports/5_1_cts_branches.rpt]]
