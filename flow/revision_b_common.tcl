proc net_pins {net} {
  lsort [lmap term [$net getITerms] {$term getName}]
}

# masters, places and net pins at the start of a stage
proc record_start {} {
  global start_masters start_places start_pins step_masters
  set block [ord::get_db_block]
  set start_masters [dict create]
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [$inst getMaster]
    dict set start_places [$inst getName] [$inst getLocation]
  }
  set start_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set start_pins [$net getName] [net_pins $net]
    }
  }
  set step_masters [dict map {name master} $start_masters {$master getName}]
}

# frozen objects
# Macros, flops and every cell on a clock net keep their place, and the ports keep their pins. The clock nets and the
# cells on them are dont_touch. Flops and macros are not, because the repairs could then put no buffer before their
# pins (RSZ-3006), so the sequential masters go on the dont_use list instead and no repair can resize a flop.
proc freeze_design {} {
  global frozen dont_use
  set block [ord::get_db_block]
  set frozen [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set on_clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
        break
      }
    }
    if {[$master isBlock] || [$master isSequential] || $on_clock} {
      $inst setPlacementStatus LOCKED
      dict set frozen [$inst getName] 1
    }
    if {$on_clock && ![$master isBlock] && ![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      $pin setPlacementStatus LOCKED
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isSequential]} {
        lappend dont_use [$master getName]
      }
    }
  }
  set_dont_use $dont_use
  puts "frozen instances: [dict size $frozen]"
}

proc frozen_driver {net} {
  global frozen
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" || [dict exists $frozen [[$driver getInst] getName]]}
}

proc pin_slew {term} {
  get_property [get_pins [$term getName]] slew_max
}

proc net_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    set worst [expr {max($worst, [pin_slew $term])}]
  }
  foreach term [$net getBTerms] {
    set worst [expr {max($worst, [get_property [get_ports [$term getName]] slew_max])}]
  }
  return $worst
}

proc slew_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [net_slew $net] > $limit} {
      lappend found $net
    }
  }
  return $found
}

proc cell_slack {name property} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# worst hold with scan_en free, so that the shift paths count too
proc hold_slack {corner} {
  unset_case_analysis [get_ports scan_en]
  set slack [worst_slack $corner min]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}

proc input_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# slew by a threshold voltage swap
# The driver of a net over the limit moves to a faster threshold voltage of the same footprint (RVT to LVT, then
# SLVT; LVT to SLVT). A swap is kept if it takes the net under the target, leaves the driver's input nets under the
# limit, and keeps the setup slack through the driver at the guard or where it was. With a hold floor, the hold
# slack through the driver must also keep the floor or where it was.
proc faster_masters {name} {
  if {[regexp {^(.*)_R$} $name - base]} {
    return [list ${base}_L ${base}_SL]
  }
  if {[regexp {^(.*)_L$} $name - base]} {
    return [list ${base}_SL]
  }
  return {}
}

proc slew_swap {net {hold_floor ""}} {
  global revision_b_slew_limit revision_b_slew_target revision_b_setup_guard
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set slew [net_slew $net]
  set setup [cell_slack $name slack_max]
  set hold [cell_slack $name slack_min]
  set inputs {}
  foreach input [input_nets $inst] {
    lappend inputs $input [net_slew $input]
  }
  foreach candidate [faster_masters [$master getName]] {
    set faster [[ord::get_db] findMaster $candidate]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    replace_cell $name $candidate
    set safe [expr {[net_slew $net] <= $revision_b_slew_target
                    && [cell_slack $name slack_max] >= min($revision_b_setup_guard, $setup)}]
    if {$hold_floor ne "" && [cell_slack $name slack_min] < min($hold_floor, $hold)} {
      set safe 0
    }
    foreach {input before} $inputs {
      if {[net_slew $input] > max($before, $revision_b_slew_limit)} {
        set safe 0
      }
    }
    if {$safe} {
      puts [format "  %s %s to %s: %s %.1f to %.1f ps" $name [$master getName] $candidate [$net getName] $slew \
        [net_slew $net]]
      return 1
    }
  }
  replace_cell $name [$master getName]
  return 0
}

proc stage_figures {label} {
  global revision_b_slew_limit
  puts [format "%s: setup SS %.1f ps, hold SS %.1f, TT %.1f, FF %.1f ps, nets over %d ps: %d" $label \
    [worst_slack slow max] [hold_slack slow] [hold_slack typical] [hold_slack fast] $revision_b_slew_limit \
    [llength [slew_nets $revision_b_slew_limit]]]
}

# cells added and resized by each step
# A buffer is charged to the net that its chain starts from in the stage's start database, named by the driving pin.
# The count says how many such nets a step buffered, how many were at or under the limit before it, and how many an
# earlier step had buffered already.
proc root_driver {inst} {
  global start_masters
  set root [$inst getName]
  while {![dict exists $start_masters [$inst getName]]} {
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return $root
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set root [$inst getName]/[[$driver getMTerm] getName]
  }
  return $root
}

proc driver_slews {} {
  set slews [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set key [[$driver getInst] getName]/[[$driver getMTerm] getName]
    } elseif {[llength [$net getBTerms]] > 0} {
      set key [[lindex [$net getBTerms] 0] getName]
    } else {
      continue
    }
    dict set slews $key [net_slew $net]
  }
  return $slews
}

proc step_changes {label {slews {}}} {
  global step_masters buffered_roots revision_b_slew_limit
  set block [ord::get_db_block]
  set now [dict create]
  set added {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set now $name $master
    if {![dict exists $step_masters $name]} {
      lappend added $inst
    } elseif {[dict get $step_masters $name] ne $master} {
      incr resized
    }
  }
  set step_masters $now
  set roots [dict create]
  foreach inst $added {
    dict incr roots [root_driver $inst]
  }
  set histogram [dict create 1 0 2 0 3+ 0]
  set under 0
  set again 0
  dict for {root count} $roots {
    dict incr histogram [expr {$count >= 3 ? "3+" : $count}]
    if {[dict exists $slews $root] && [dict get $slews $root] <= $revision_b_slew_limit} {
      incr under
    }
    if {[info exists buffered_roots] && [dict exists $buffered_roots $root]} {
      incr again
    }
    dict set buffered_roots $root $label
  }
  set line [format "cells by step, %s: %d added, %d resized" $label [llength $added] $resized]
  if {[llength $added] > 0} {
    append line [format "; on %d nets (%d with one, %d with two, %d with more)" [dict size $roots] \
      [dict get $histogram 1] [dict get $histogram 2] [dict get $histogram 3+]]
    if {[dict size $slews] > 0} {
      append line [format ", %d of them at or under %s ps before" $under $revision_b_slew_limit]
    }
    append line [format ", %d buffered by an earlier step" $again]
  }
  puts $line
}

# buffers on the given nets only
# Every other signal net is held dont_touch for the repair and given back after it.
proc repair_nets {nets margin label} {
  set names [lmap net $nets {$net getName}]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $names} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set slews [driver_slews]
  repair_design -slew_margin $margin
  step_changes $label $slews
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# wires for the nets that the repairs create or change
# The global router takes the level's layer adjustments, as in the global route stage, so that the changed nets get
# guides only where the detailed router has tracks. With the estimator on, a repair stops (EST-0104) if a cell has
# changed outside a repair command, so the swaps come first, and the SPEF is read again (reread) over the estimates,
# because a swap keeps the wires. A level that sets revision_b_keep_spef runs no estimator, because on the top the
# repairs then timed every net on estimates. Its untouched nets keep their extracted wires, the new nets are timed
# without wires (EST-0027) until extraction, and the incremental global route starts before the first edit. Returns
# 1 when the incremental global route has started.
proc begin_edits {reread} {
  global route_adjustments revision_b_keep_spef
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists revision_b_keep_spef] && $revision_b_keep_spef} {
    global_route -start_incremental
    return 1
  }
  estimate_parasitics -global_routing
  $reread
  return 0
}

# legalize the added and widened cells only
# Every other cell is LOCKED for the legalizer and given its status back afterwards. The global router follows the
# legalizer, so that the nets of every moved cell are routed again. A stage that started the incremental global
# route before its first edit passes started 1, and the route then also takes every net that the repairs changed.
proc legalize_changed {congestion_report {started 0}} {
  global start_masters
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]
        || [[dict get $start_masters $name] getWidth] != [[$inst getMaster] getWidth]} {
      lappend changed $inst
    }
  }
  puts "cells added or widened: [llength $changed]"
  set released {}
  set changed_names [dict create]
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
    if {[$inst getPlacementStatus] ne "PLACED"} {
      lappend released $inst [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {!$started} {
    global_route -start_incremental
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach {inst status} $released {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  global_connect
}

# wires of the touched nets
# A net is routed again if its pins changed or one of its cells moved or changed width. The repairs and the global
# router remove the wires of most such nets already. A threshold voltage swap keeps the pin shapes, so its nets keep
# their wires. Returns the count of wires removed here.
proc remove_touched_wires {} {
  global start_masters start_places start_pins
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set same [expr {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set inst_name [$inst getName]
      if {![dict exists $start_masters $inst_name]
          || [dict get $start_places $inst_name] ne [$inst getLocation]
          || [[dict get $start_masters $inst_name] getWidth] != [[$inst getMaster] getWidth]} {
        set same 0
      }
    }
    if {!$same} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  return $touched
}

# database for a detailed route in a session of its own (flow/route_eco_route.tcl), at a level that sets
# revision_b_route_session, so that the route can be run again alone
proc write_unrouted {stage} {
  global build_dir
  puts "wires removed besides the global router's: [remove_touched_wires]"
  global_connect
  write_db $build_dir/${stage}_placed.odb
}

proc route_session {} {
  global revision_b_route_session
  expr {[info exists revision_b_route_session] && $revision_b_route_session}
}

# route the touched nets
# The detailed router connects them between the wires that stay.
proc route_touched {drc_report} {
  global route_iterations
  set block [ord::get_db_block]
  set unwired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      incr unwired
    }
  }
  puts "nets without wires after the global router: $unwired"
  puts "nets routed again: [remove_touched_wires]"
  detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}
