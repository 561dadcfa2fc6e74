source flow/setup.tcl
# the routed stage before this one: the ECO stage, or the detailed route for a level without one
set swap_from 6_3_eco
if {[info exists ::env(SWAP_FROM)]} {
  set swap_from $::env(SWAP_FROM)
}
read_db $build_dir/$swap_from.odb
source flow/net_names.tcl
rename_shadowed_nets

# parasitics of the routed wires
# The ECO stage's own extraction is read, or the detailed route's from a session of its own (flow/extract.tcl),
# because extracting here rewrites the wires and drops the router's patches from the database that this stage
# writes, which the GDS then lacks.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$swap_from.spef
}
set ::clock_tree_built 1
read_constraints

source flow/report.tcl

proc setup_endpoints {guard} {
  set endpoints [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $guard -group_path_count 1000 \
                  -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $endpoints
}

# An endpoint that two clocks reach (the top's register port, from core_clk and cfg_clk) has a path in each clock's
# group: the one with the least slack is taken.
proc worst_setup_path {endpoint} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes slow -to [endpoint_pin $endpoint]] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no setup path found to $endpoint"
  }
  return $worst
}

proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# the worst slack of the paths through a cell: slack_max for setup, slack_min for hold
proc cell_slack {name property} {
  set worst 1e30
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "no single cell named $name"
  }
  foreach pin [get_pins -of_objects $cell] {
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# the cells of a path from its launch to its capture, by their database names (sta escapes the brackets of a
# register's name)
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

# A swap of cell name is kept only if the worst hold at FF and TT stays at the floor, or where hold is already under
# the floor when the setup swaps start, at that hold; the paths through the cell keep the floor, or their hold before
# the swap (hold_before) where that was under it; and no endpoint under the setup guard loses slack or joins them.
proc swap_is_safe {before name hold_before} {
  global swap_setup_guard hold_floor swap_hold_floor
  foreach corner {fast typical} {
    if {[worst_slack $corner min] < [dict get $hold_floor $corner]} {
      return 0
    }
  }
  if {[cell_slack $name slack_min] < min($swap_hold_floor, $hold_before)} {
    return 0
  }
  set after [setup_endpoints $swap_setup_guard]
  dict for {endpoint slack} $after {
    if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set db [ord::get_db]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
puts [format "before: setup SS %.1f ps, hold FF %.1f ps, TT %.1f ps" [worst_slack slow max] [worst_slack fast min] \
  [worst_slack typical min]]

# hold swaps, for a level that sets swap_hold_target
# Each endpoint under the target at FF or TT, in either mode (scan_en is left free), takes the cells of its path one
# at a time, from the launching register on, to the next slower threshold voltage (SLVT to LVT, LVT to RVT), with the
# same footprint and pins, while its hold improves, every path through the cell keeps the setup guard at SS, and no
# path through it loses hold below both its old slack and the endpoint's new one. The launching register is swapped
# too, because on a path of a few cells into a register file its slower clock-to-output is the largest step left;
# clock gates and clock buffers are not. The endpoints and their paths are listed before the first swap, since a swap
# invalidates sta's path objects.
proc slower_master {name} {
  if {[regexp {^(.*)_SL$} $name - base]} {
    return ${base}_L
  }
  if {[regexp {^(.*)_L$} $name - base]} {
    return ${base}_R
  }
  return ""
}
set hold_swaps 0
if {[info exists swap_hold_target]} {
  # registers keep their masters at a level that sets swap_keep_registers
  set first_swapped [expr {[info exists swap_keep_registers] ? 1 : 0}]
  unset_case_analysis [get_ports scan_en]
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes {fast typical} -slack_max $swap_hold_target \
                  -group_path_count 10000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]] [path_cells $path]
  }
  puts "endpoints under the hold target of $swap_hold_target ps: [expr {[llength $short] / 2}]"
  foreach {endpoint cells} $short {
    set pin [endpoint_pin $endpoint]
    set slack [get_property $pin slack_min]
    set start $slack
    # the launching register (or input port) is first and the capturing one last
    foreach name [lrange $cells $first_swapped end-1] {
      if {$slack >= $swap_hold_target} {
        break
      }
      set inst [$block findInst $name]
      while {$inst ne "NULL" && $slack < $swap_hold_target} {
        set master [$inst getMaster]
        set slower [$db findMaster [slower_master [$master getName]]]
        if {$slower eq "NULL" || [string match ICG* [$master getName]] || [$master isBlock]
            || ([$master isSequential] && $first_swapped > 0)
            || [string match clkbuf* $name]
            || [string match clock_* $name]
            || [$slower getWidth] != [$master getWidth]} {
          break
        }
        set cell_hold [cell_slack $name slack_min]
        replace_cell $name [$slower getName]
        set after [get_property $pin slack_min]
        if {$after <= $slack || [cell_slack $name slack_max] < $swap_setup_guard
            || [cell_slack $name slack_min] < min($cell_hold, $after)} {
          replace_cell $name [$master getName]
          break
        }
        incr hold_swaps
        set slack $after
      }
    }
    puts [format "  %s: hold %.1f to %.1f ps" $endpoint $start $slack]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "hold swaps: %d; after them: setup SS %.1f ps, hold FF %.1f ps, TT %.1f ps" $hold_swaps \
    [worst_slack slow max] [worst_slack fast min] [worst_slack typical min]]
}
set hold_floor [dict create]
foreach corner {fast typical} {
  dict set hold_floor $corner [expr {min($swap_hold_floor, [worst_slack $corner min])}]
}

# swaps on the paths under the guard
# Only the combinational cells of the data path are swapped, since flops and clock buffers stay frozen. An SLVT cell
# has the footprint and pin shapes of its RVT and LVT twins, so the routed wires stay connected.
set swaps 0
set tried [dict create]
dict for {endpoint slack} [setup_endpoints $swap_setup_guard] {
  set cells [path_cells [worst_setup_path $endpoint]]
  puts "$endpoint: [format %.1f $slack] ps, [llength $cells] cells on the path"

  foreach name $cells {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set faster [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$faster eq "NULL" || [$faster getName] eq [$master getName] || [$master isSequential]
        || [string match clkbuf* $name] || [dict exists $tried $name]
        || [$faster getWidth] != [$master getWidth]} {
      continue
    }
    dict set tried $name 1

    set before [setup_endpoints $swap_setup_guard]
    set endpoint_slack [get_property [worst_setup_path $endpoint] slack]
    set hold_before [cell_slack $name slack_min]
    replace_cell $name [$faster getName]
    set gain [expr {[get_property [worst_setup_path $endpoint] slack] - $endpoint_slack}]
    if {$gain <= 0 || ![swap_is_safe $before $name $hold_before]} {
      replace_cell $name [$master getName]
      puts "  $name [$master getName]: rejected"
      continue
    }
    incr swaps
    puts [format "  %s %s to %s: %+.2f ps, hold FF %.1f ps, TT %.1f ps" $name [$master getName] [$faster getName] \
      $gain [worst_slack fast min] [worst_slack typical min]]
    if {$endpoint_slack + $gain >= $swap_setup_guard} {
      break
    }
  }
}
puts "cells moved to SLVT: $swaps"

# drivers of nets over the slew limit
# The ECO's reroute can lengthen a net enough to take its loads a few ps over the SDC's transition limit at SS. The
# net's driver moves to SLVT, which keeps the footprint and the wires, where swap_is_safe allows it.
set slew_swaps 0
if {[info exists swap_slew_limit]} {
  set slew_setup [setup_endpoints $swap_setup_guard]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set worst 0
    foreach term [$net getITerms] {
      set worst [expr {max($worst, [get_property [get_pins [$term getName]] slew_max])}]
    }
    if {$worst <= $swap_slew_limit} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set faster [$db findMaster [regsub {_(R|L)$} [$master getName] _SL]]
    if {$faster eq "NULL" || [$faster getName] eq [$master getName] || [$master isSequential]
        || [string match clkbuf* $name] || [$faster getWidth] != [$master getWidth]} {
      puts [format "over the slew limit: %s %.1f ps, driver %s %s kept" [$net getName] $worst $name [$master getName]]
      continue
    }
    set hold_before [cell_slack $name slack_min]
    replace_cell $name [$faster getName]
    set after 0
    foreach term [$net getITerms] {
      set after [expr {max($after, [get_property [get_pins [$term getName]] slew_max])}]
    }
    if {$after >= $worst || ![swap_is_safe $slew_setup $name $hold_before]} {
      replace_cell $name [$master getName]
      puts [format "over the slew limit: %s %.1f ps, driver %s %s: swap rejected" [$net getName] $worst $name \
        [$master getName]]
      continue
    }
    incr slew_swaps
    set slew_setup [setup_endpoints $swap_setup_guard]
    puts [format "  %s %s to %s for slew: %s %.1f to %.1f ps" $name [$master getName] [$faster getName] \
      [$net getName] $worst $after]
  }
}
puts "drivers moved to SLVT for slew: $slew_swaps"

# endpoints still under the guard
dict for {endpoint slack} [setup_endpoints $swap_setup_guard] {
  puts [format "under the guard: %s %.1f ps" $endpoint $slack]
}

# placement and routing untouched
foreach inst [$block getInsts] {
  if {[$inst getLocation] ne [dict get $locations [$inst getName]]} {
    error "[$inst getName] has moved"
  }
}

set slvt 0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr counted
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $counted [expr {100.0 * $slvt / $counted}]]

# the stage's name: 6_4_swap, or 6_6_swap after the change stage on the routed top
set swap_to 6_4_swap
if {[info exists ::env(SWAP_TO)]} {
  set swap_to $::env(SWAP_TO)
}
write_db $build_dir/$swap_to.odb
stage_reports $swap_to
