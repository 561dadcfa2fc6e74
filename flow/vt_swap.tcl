source flow/setup.tcl
read_db $build_dir/6_3_eco.odb

# parasitics of the routed wires
# The ECO stage's own extraction is read, because extracting here rewrites the wires and drops the router's
# patches from the database that this stage writes, which the GDS then lacks.
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_3_eco.spef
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

proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# A swap is kept only if the worst hold at FF and TT stays at the floor and no endpoint under the setup guard loses
# slack or joins them.
proc swap_is_safe {before} {
  global swap_hold_floor swap_setup_guard
  foreach corner {fast typical} {
    if {[worst_slack $corner min] < $swap_hold_floor} {
      return 0
    }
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

# swaps on the paths under the guard
# Only the combinational cells of the data path are swapped, since flops and clock buffers stay frozen. An SLVT cell
# has the footprint and pin shapes of its RVT and LVT twins, so the routed wires stay connected.
set swaps 0
set tried [dict create]
dict for {endpoint slack} [setup_endpoints $swap_setup_guard] {
  set path [find_timing_paths -path_delay max -scenes slow -to [endpoint_pin $endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [lsearch -exact $cells [get_name $cell]] < 0} {
      lappend cells [get_name $cell]
    }
  }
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
    set endpoint_slack [get_property [find_timing_paths -path_delay max -scenes slow -to [endpoint_pin $endpoint]] \
                          slack]
    replace_cell $name [$faster getName]
    set gain [expr {[get_property [find_timing_paths -path_delay max -scenes slow -to [endpoint_pin $endpoint]] \
                       slack] - $endpoint_slack}]
    if {$gain <= 0 || ![swap_is_safe $before]} {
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
    replace_cell $name [$faster getName]
    set after 0
    foreach term [$net getITerms] {
      set after [expr {max($after, [get_property [get_pins [$term getName]] slew_max])}]
    }
    if {$after >= $worst || ![swap_is_safe $slew_setup]} {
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

write_db $build_dir/6_4_swap.odb
stage_reports 6_4_swap
