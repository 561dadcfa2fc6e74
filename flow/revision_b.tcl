source flow/setup.tcl
source flow/report.tcl
source flow/revision_b_count.tcl
set start $::env(ECO_START)
read_db $start
source flow/net_names.tcl
rename_shadowed_nets
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use
remove_fillers

# parasitics
# Revision A's final SPEF, extracted in a session of its own, holds for every net until a repair below changes it.
proc read_start_spef {} {
  global corners start
  foreach corner $corners {
    read_spef -corner $corner [file rootname $start]_$corner.spef
  }
}
read_start_spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
  dict set start_places [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] {$term getName}]
}

set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# frozen objects
# Macros, flops and every cell on a clock net keep their place, and the ports keep their pins. The clock nets and the
# cells on them are dont_touch. Flops and macros are not, because the repairs could then put no buffer before their
# pins (RSZ-3006), so the sequential masters go on the dont_use list instead and no repair can resize a flop.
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
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend dont_use [$master getName]
    }
  }
}
set_dont_use $dont_use
puts "frozen instances: [dict size $frozen]"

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

proc stage_figures {label} {
  global revision_b_slew_limit
  puts [format "%s: setup SS %.1f ps, hold SS %.1f, TT %.1f, FF %.1f ps, nets over %d ps: %d" $label \
    [worst_slack slow max] [hold_slack slow] [hold_slack typical] [hold_slack fast] $revision_b_slew_limit \
    [llength [slew_nets $revision_b_slew_limit]]]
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

stage_figures "Revision A"

# slew by threshold voltage swaps
# The driver of a net over the limit moves to a faster threshold voltage of the same footprint (RVT to LVT, then
# SLVT; LVT to SLVT). A swap is kept if it takes the net under the target, leaves the driver's input nets under the
# limit, and keeps the setup slack through the driver at the guard or where it was.
proc faster_masters {name} {
  if {[regexp {^(.*)_R$} $name - base]} {
    return [list ${base}_L ${base}_SL]
  }
  if {[regexp {^(.*)_L$} $name - base]} {
    return [list ${base}_SL]
  }
  return {}
}

set slew_swaps 0
set over [slew_nets $revision_b_slew_limit]
puts "nets over $revision_b_slew_limit ps: [llength $over]"
foreach net $over {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $frozen [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set slew [net_slew $net]
  set setup [cell_slack $name slack_max]
  set inputs {}
  foreach input [input_nets $inst] {
    lappend inputs $input [net_slew $input]
  }
  set kept ""
  foreach candidate [faster_masters [$master getName]] {
    set faster [$db findMaster $candidate]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    replace_cell $name $candidate
    set safe [expr {[net_slew $net] <= $revision_b_slew_target
                    && [cell_slack $name slack_max] >= min($revision_b_setup_guard, $setup)}]
    foreach {input before} $inputs {
      if {[net_slew $input] > max($before, $revision_b_slew_limit)} {
        set safe 0
      }
    }
    if {$safe} {
      set kept $candidate
      break
    }
  }
  if {$kept eq ""} {
    replace_cell $name [$master getName]
    continue
  }
  incr slew_swaps
  puts [format "  %s %s to %s: %s %.1f to %.1f ps" $name [$master getName] $kept [$net getName] $slew \
    [net_slew $net]]
}
puts "slew swaps: $slew_swaps"

# hold by threshold voltage swaps
# Each endpoint under the hold margin at any corner, with scan_en free, takes the cells of its path one at a time
# from the launch end to the next slower threshold voltage (SLVT to LVT, LVT to RVT). A swap is kept while the
# endpoint's hold improves, the setup slack through the cell keeps the guard, and its output net stays under the
# slew target. The paths are listed before the first swap, since a swap invalidates sta's path objects.
proc slower_master {name} {
  if {[regexp {^(.*)_SL$} $name - base]} {
    return ${base}_L
  }
  if {[regexp {^(.*)_L$} $name - base]} {
    return ${base}_R
  }
  return ""
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [set name [[sta::sta_to_db_inst $cell] getName]] ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

set hold_swaps 0
unset_case_analysis [get_ports scan_en]
set short {}
foreach path [find_timing_paths -path_delay min -scenes {slow typical fast} -slack_max $revision_b_hold_margin \
                -group_path_count 10000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [path_cells $path]
}
puts "endpoints under the hold margin of $revision_b_hold_margin ps: [expr {[llength $short] / 2}]"
foreach {endpoint_name cells} $short {
  set endpoint [get_pins -quiet $endpoint_name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $endpoint_name]
  }
  set slack [get_property $endpoint slack_min]
  set start_slack $slack
  foreach name [lrange $cells 1 end-1] {
    set inst [$block findInst $name]
    while {$slack < $revision_b_hold_margin && ![dict exists $frozen $name]} {
      set master [$inst getMaster]
      set slower [$db findMaster [slower_master [$master getName]]]
      if {$slower eq "NULL" || [$slower getWidth] != [$master getWidth]} {
        break
      }
      set output [[$inst getFirstOutput] getNet]
      replace_cell $name [$slower getName]
      set after [get_property $endpoint slack_min]
      if {$after <= $slack || [cell_slack $name slack_max] < $revision_b_setup_guard
          || [net_slew $output] > $revision_b_slew_target} {
        replace_cell $name [$master getName]
        break
      }
      incr hold_swaps
      set slack $after
    }
    if {$slack >= $revision_b_hold_margin} {
      break
    }
  }
  puts [format "  %s: hold %.1f to %.1f ps" $endpoint_name $start_slack $slack]
}
set_case_analysis 0 [get_ports scan_en]
puts "hold swaps: $hold_swaps"
stage_figures "after the hold swaps"

# estimates for the nets that the repairs create or change
# The estimator follows every edit from here on, and a repair stops (EST-0104) if a cell has changed outside it, so
# the swaps come first. Each repair routes the nets that it touches again in the global router and removes their
# wires. The estimates of the other nets are replaced by the SPEF, which still holds because a swap keeps the wires.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
read_start_spef

# slew by buffers and sizing, where no swap was enough
repair_design

# Flops, macros and ports keep their masters, so after the reroute no swap can mend a net that they drive. Those nets
# are repaired again to a margin under the limit, while every other net is held back from the repair by dont_touch.
set held_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $driver ne "NULL"
      && ![dict exists $frozen [[$driver getInst] getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin $revision_b_frozen_slew_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}
stage_figures "after the slew repair"

# setup that the buffers took, by threshold voltage swaps alone
repair_timing -setup -sequence vt_swap -setup_margin $revision_b_setup_guard
stage_figures "after the setup swaps"

# hold buffers where the swaps were not enough
set hold_margin $revision_b_hold_margin
repair_hold $revision_b_setup_guard
stage_figures "after the hold buffers"

# legalize the added and widened cells only
# Every other cell is LOCKED for the legalizer and given its status back afterwards.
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
foreach inst $changed {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    lappend released $inst [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
  }
}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# The global router follows the legalizer, so that the nets of every moved cell are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_3_eco_congestion.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach {inst status} $released {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

revision_b_changes $start $block $build_dir/reports/6_3_eco_changes.rpt 0

# route the touched nets
# A net is routed again if its pins changed or one of its cells moved or changed width. The repairs and the global
# router have removed the wires of such nets already (479 in run bank-revB-3, none left for this pass), and the
# detailed router connects them between the wires that stay. A threshold voltage swap keeps the pin shapes, so its
# nets keep their wires.
set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "nets without wires after the global router: $unwired"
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
puts "nets routed again: $touched"

detailed_route -droute_end_iter $route_iterations -output_drc $build_dir/reports/6_3_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_3_eco_antennas.rpt
global_connect

write_db $build_dir/6_3_eco.odb
