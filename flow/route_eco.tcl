source flow/setup.tcl
source flow/report.tcl
source flow/revision_b_count.tcl
source flow/revision_b_common.tcl
source flow/$level/final_eco.tcl
set start $build_dir/$::env(ECO_FROM)
read_db $start.odb
source flow/net_names.tcl
rename_shadowed_nets
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# limits of the change
# The procedures of the bank's change stage read them under Revision B's names. Revision A's limits hold here.
set revision_b_slew_limit $final_eco_slew_limit
set revision_b_slew_target [expr {$final_eco_slew_limit - 3}]
set revision_b_setup_guard $final_eco_setup_guard
set revision_b_hold_margin $final_eco_hold_margin
set revision_b_change_limit 0.02
set revision_b_move_limit 0.01
set revision_b_keep_spef 1

# parasitics
# A threshold voltage swap keeps the wires, so the routed stage's SPEF holds for every net of the start database.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$::env(ECO_SPEF).spef
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set touchable_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [continue] : $inst}}]
set touchable_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [continue] : $net}}]
record_start
freeze_design
stage_figures "routed"

# edits without an estimator
# The untouched nets keep their extracted wires. The global router starts before the first edit, so that it routes
# every net that the edits create or change, and because a swap by the resizer with no global router started crashes
# the session in its callback (GlobalRouter::addDirtyNet).
begin_edits {}

# setup by threshold voltage swaps
repair_timing -setup -sequence vt_swap -setup_margin $final_eco_setup_guard
step_changes "setup swaps"

# slew by threshold voltage swaps
set over [slew_nets $final_eco_slew_limit]
puts "nets over $final_eco_slew_limit ps: [llength $over]"
set repair {}
foreach net $over {
  puts [format "  %s %.1f ps" [$net getName] [net_slew $net]]
  if {[frozen_driver $net] || ![slew_swap $net $final_eco_hold_margin]} {
    lappend repair $net
  }
}
step_changes "slew swaps"

# buffers on the nets left over
# Only these nets are free for the repair.
if {[llength $repair] > 0} {
  repair_nets $repair $final_eco_repair_slew_margin "repair_design"
  repair_timing -setup -sequence vt_swap -setup_margin $final_eco_setup_guard
  step_changes "setup swaps after the buffers"
}

# larger drivers for the nets still over the limit
# repair_design can leave a net just over the limit (run top-AA: net33999 at 121.1 ps, a BUFx3 driving 43 um), so
# a buffer that drives one takes the next larger buffer that brings the net to the target. The net's extracted
# wires stand in for its new route.
proc larger_buffers {name} {
  if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $name - size flavor]} {
    return {}
  }
  set found {}
  foreach candidate {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    regexp {[0-9]+} $candidate larger
    if {$larger > $size} {
      lappend found ${candidate}_ASAP7_75t_$flavor
    }
  }
  return $found
}

foreach net [slew_nets $final_eco_slew_limit] {
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set setup [cell_slack $name slack_max]
  set kept 0
  foreach candidate [larger_buffers $master] {
    replace_cell $name $candidate
    if {[net_slew $net] <= $revision_b_slew_target
        && [cell_slack $name slack_max] >= min($final_eco_setup_guard, $setup)
        && [net_slew [lindex [input_nets $inst] 0]] <= $final_eco_slew_limit} {
      set kept 1
      break
    }
  }
  if {$kept} {
    puts [format "  %s %s to %s: %s %.1f ps" $name $master $candidate [$net getName] [net_slew $net]]
  } else {
    replace_cell $name $master
    puts [format "  %s over the limit, no larger driver: %.1f ps" [$net getName] [net_slew $net]]
  }
}
step_changes "larger drivers"

# clock pins over the clock slew limit
# The project's clock path check holds every clock path pin to 60 ps at SS, TT and FF (scripts/clock_slew.tcl). A
# pin's slew_max is its worst over the corners loaded here, which are those three (on top-AD's swap stage database it
# matched the worst of report_slews at each corner on all 130 clock path inputs over 40 ps, to the report's 0.001 ps).

# A flop clock pin over the limit hangs on a long detour of its leaf net, so the flop moves next to the leaf buffer
# and its clock wire is routed again over a short distance. Its clock arrival then falls by the detour's delay.
set moved_flops {}
set flop_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set flop_clock_pins [get_full_name $pin] 1
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set slew [get_property $pin slew_max]
  if {[[$inst getMaster] isBlock] || $slew <= $final_eco_clock_slew_limit} {
    continue
  }
  set driver [[[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  puts [format "clock pin %s %.1f ps: %s from %s to %d %d" [get_full_name $pin] $slew [$inst getName] \
    [$inst getLocation] $x $y]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend moved_flops $inst
}
puts "flops moved to their leaf buffer: [llength $moved_flops]"

# Every other clock path pin over the limit (clock gate, clock buffer and macro clock inputs) hangs far out on a net
# whose driver is the largest buffer already (run top-AC: 13 clock gates of 2.2 fF each on one BUFx16f net, the six
# farthest at 58 to 61.5 ps). A twin of the driver, the same cell on the same input net, placed beside it, takes the
# loads over the limit, or the half farthest from the driver where all are over. The twin adds no stage in front of
# them, so their arrival moves only by the wire and load that they leave behind (run top-AD: 7 to 10 ps earlier at
# SS, the loads left on the two nets 1 to 5 ps earlier or later); the second swap stage times the change with the new
# wires.
proc clock_twin {net over} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs $term
    }
  }
  if {[llength $inputs] != 1 || [$master isBlock] || [$master isSequential]} {
    puts "  [$net getName]: driver [$inst getName] ([$master getName]) is no buffer, no twin"
    return ""
  }
  set input [lindex $inputs 0]
  set input_net [$input getNet]
  set index 0
  while {[$block findInst clock_twin_$index] ne "NULL" || [$block findNet clock_twin_${index}_net] ne "NULL"} {
    incr index
  }
  set touched [list $net $input_net $inst]
  foreach term $over {
    lappend touched [$term getInst]
  }
  set kept {}
  foreach object $touched {
    lappend kept [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  set twin [odb::dbInst_create $block $master clock_twin_$index]
  set output [odb::dbNet_create $block clock_twin_${index}_net]
  $output setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect $input_net
  [$twin findITerm [[$driver getMTerm] getName]] connect $output
  foreach term $over {
    $term disconnect
    $term connect $output
  }
  foreach object $touched dont_touch $kept {
    $object setDoNotTouch $dont_touch
  }
  $twin setOrient [$inst getOrient]
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  return [$twin getName]
}

set over_nets [dict create]
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] isSpecial]} {
      continue
    }
    set pin [get_pins [$term getName]]
    set slew [get_property $pin slew_max]
    if {[dict exists $flop_clock_pins [$term getName]] || $slew <= $final_eco_clock_slew_limit
        || ![sta::is_clock $pin]} {
      continue
    }
    puts [format "clock path pin %s %.1f ps on %s" [$term getName] $slew [[$term getNet] getName]]
    dict lappend over_nets [[$term getNet] getName] $term
  }
}
set clock_twins {}
foreach name [lsort [dict keys $over_nets]] {
  set net [$block findNet $name]
  set over [dict get $over_nets $name]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[$net getFirstOutput] eq "NULL"} {
    puts "  $name: no driver cell, no twin"
    continue
  }
  if {[llength $over] == [llength $loads]} {
    lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
    set far {}
    foreach term $loads {
      lassign [$term getAvgXY] - x y
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $term]
    }
    set far [lsort -real -decreasing -index 0 $far]
    set over [lmap item [lrange $far 0 [expr {([llength $far] + 1) / 2 - 1}]] {lindex $item 1}]
  }
  set twin [clock_twin $net $over]
  if {$twin ne ""} {
    puts "  $twin beside [[[$net getFirstOutput] getInst] getName] takes [llength $over] of [llength $loads]\
      loads of $name"
    lappend clock_twins [$block findInst $twin]
  }
}
puts "clock drivers twinned: [llength $clock_twins]"
stage_figures "after the edits"

# legalize the added, widened and moved cells only
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]
      || [[dict get $start_masters $name] getWidth] != [[$inst getMaster] getWidth]} {
    dict set changed_names $name 1
    if {[$inst getPlacementStatus] ne "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $moved_flops {
  dict set changed_names [$inst getName] 1
}
puts "cells added, widened or moved: [dict size $changed_names]"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_5_eco_congestion.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $moved_flops {
  $inst setPlacementStatus LOCKED
  puts "  [$inst getName] at [$inst getLocation]"
}
check_placement -verbose
revision_b_changes $start.odb $block $build_dir/reports/6_5_eco_changes.rpt 0

# frozen cells and nets given back
# global_connect skips a dont_touch cell, so the final stage would leave the clock cells' supply pins unconnected
# (run top-AA: 2,808 pins).
foreach inst $touchable_insts {
  $inst setDoNotTouch 0
}
foreach net $touchable_nets {
  $net setDoNotTouch 0
}

# The detailed route runs in a session of its own (flow/route_eco_route.tcl).
write_unrouted 6_5_eco
