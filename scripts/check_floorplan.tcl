proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level $::env(LEVEL)
set settings_file [setting CHECK_SETTINGS flow/$level/settings.tcl]
set placed_db [setting CHECK_DB build/$level/4_place.odb]
set floorplan_db [setting CHECK_FLOORPLAN_DB build/$level/2_floorplan.odb]
set limits_file [setting CHECK_LIMITS signoff/$level.limits.toml]
source $settings_file

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

read_db $placed_db
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# utilization at floorplan
if {![info exists core_utilization]} {
  puts "NOTE: the settings plan no utilization, so it is not checked"
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set floorplan_block [[$floorplan getChip] getBlock]
  set used 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$floorplan_block getCoreArea]
  set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization at floorplan %.2f%%, target %.0f%% +- %.0f" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]
  if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%% is outside the target" [expr {100 * $utilization}]]
  }
}

# macros, keep-outs and orientation
# The pins of these macros are on the left edge of the master, so R0 and MX face west, MY and R180 east.
set halo [expr {round($macro_halo * $dbu)}]
if {$halo <= 0} {
  fail "no macro halo is set"
}
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[info exists macro_index_pattern] && [regexp $macro_index_pattern $name -> index]} {
    dict set macros $index $inst
  }
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keepout 2] && [$row_box xMax] > [lindex $keepout 0] &&
        [$row_box yMin] < [lindex $keepout 3] && [$row_box yMax] > [lindex $keepout 1]} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders rows enter the $macro_halo um keep-out of $name"
  }
}
if {![info exists macro_index_pattern]} {
  puts "NOTE: the settings plan no macro pairs, so orientation is not checked"
} elseif {[dict size $macros] == 0} {
  fail "no macro matches $macro_index_pattern"
}
puts "macro pairs: [expr {[dict size $macros] / 2}]"
set pin_edge {R0 west MX west MY east R180 east}
foreach index [lsort -integer [dict keys $macros]] {
  if {$index % 2} {
    continue
  }
  set lower [dict get $macros $index]
  if {![dict exists $macros [expr {$index + 1}]]} {
    fail "macro $index has no partner"
    continue
  }
  set upper [dict get $macros [expr {$index + 1}]]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  if {[$lower_box yMin] != [$upper_box yMin]} {
    fail "macros $index and [expr {$index + 1}] are not in one row"
  }
  if {[$lower_box xMax] < [$upper_box xMin]} {
    set west $lower
    set east $upper
  } else {
    set west $upper
    set east $lower
  }
  set west_facing [dict get $pin_edge [$west getOrient]]
  set east_facing [dict get $pin_edge [$east getOrient]]
  if {$west_facing ne "east" || $east_facing ne "west"} {
    fail "macros $index and [expr {$index + 1}] do not face each other ([$west getOrient] [$east getOrient])"
  }
  set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  if {abs($channel - $slot_channel) > 0.5} {
    fail [format "channel of macros %d and %d is %.2f um, planned %.2f um" $index [expr {$index + 1}] $channel $slot_channel]
  }
}

# ports on their edges
set sides [dict create north $north_pins south $south_pins east $east_pins west $west_pins]
set ports 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set planned ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set pins [$term getBPins]
  if {$planned eq "" || [llength $pins] == 0} {
    fail "port $name has no planned edge or is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge ""
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  }
  if {$edge ne $planned} {
    fail "port $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, planned $planned"
  }
}
puts "ports: $ports"

# scan flops and chains
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
puts "scan flops: [llength $scan_flops]"

# Follows a net through buffers and inverters to the scan inputs and scan-out ports that it reaches, each
# returned as {flop instance} or {port bterm}.
proc scan_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$term getMTerm] getName]]} {
      lappend loads [list block $term]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend loads [list port $term]
    }
  }
  return $loads
}

set scan_ports 0
set chains 0
set block_chains 0
set chained 0
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} {
    continue
  }
  incr scan_ports
  if {[$term getNet] eq "NULL" || [llength [set loads [scan_loads [$term getNet]]]] == 0} {
    continue
  }
  incr chains

  # a hardened block's chain is judged by the block's own check; here its scan_out must reach a port
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "block"} {
    set input [lindex $loads 0 1]
    set output_name [string map {scan_in scan_out} [[$input getMTerm] getName]]
    set output [[$input getInst] findITerm $output_name]
    set reached {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set reached [scan_loads [$output getNet]]
    }
    if {[llength $reached] != 1 || [lindex $reached 0 0] ne "port"} {
      fail "chain from [$term getName] through [[$input getInst] getName] does not end on one scan_out port"
    }
    puts "chain [$term getName]: through [[$input getInst] getName]/[[$input getMTerm] getName]"
    incr block_chains
    continue
  }

  set length 0
  set visited [dict create]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    if {[dict exists $visited $flop]} {
      fail "chain from [$term getName] loops at [$flop getName]"
      break
    }
    dict set visited $flop 1
    incr length
    set loads [lsearch -all -inline -not -exact [scan_loads [[$flop findITerm QN] getNet]] [list flop $flop]]
  }
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} {
    fail "chain from [$term getName] does not end on one scan_out port"
  }
  if {$length > $scan_chain_max} {
    fail "chain from [$term getName] holds $length flops, limit $scan_chain_max"
  }
  puts "chain [$term getName]: $length flops"
  incr chained $length
}
if {$chains == $block_chains} {
  puts "NOTE: no scan chain is stitched yet, so chain count and length are not checked"
} else {
  if {$chains != $scan_ports} {
    fail "$chains chains for $scan_ports scan inputs"
  }
  if {$chained != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - $chained}] scan flops are on no chain"
  }
}

# routing layers
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply]} {
  fail "$limits_file gives no top_layer and top_supply_layer"
} else {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply] getRoutingLevel]
  puts "routing layers M1-$max_routing_layer, limit $top_layer, supply pins on $supply_pin_layers, limit $top_supply"
  if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top_level || [$block getMaxRoutingLayer] > $top_level} {
    fail "routing reaches above $top_layer"
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        set supply [expr {[[$term getNet] getSigType] in {POWER GROUND}}]
        if {(!$supply && $level > $top_level) || ($supply && $level > $supply_level)} {
          fail "pin [$term getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach special [$net getSWires] {
      foreach wire [$special getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
          fail "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
          break
        }
      }
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
