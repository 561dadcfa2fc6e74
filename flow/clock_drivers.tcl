# Tie and clock driver repair, for a level whose settings set clock_driver_slew
# Synthesis shares tie cells across modules, so one tie can drive pins 140 um apart, and the resizer's design repair
# leaves tie nets alone: each tie load gets a tie cell of its own. The clock gates are the smallest ICG, which was too
# weak for its branch buffer on the top's global-route wires. A gate or clock buffer whose loads see more than the
# limit at the slow corner is moved up one size at a time, to ICGx5 or BUFx16f at most.
proc repair_clock_drivers {limit} {
  set block [ord::get_db_block]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [get_pins [$term getName]]
      }
    }
    while {[tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max}]] > $limit} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(ICGx|BUFx)([0-9]+)(f?)(_ASAP7_75t_.*)$} $master -> kind size fast suffix]} {
        break
      }
      set sizes [expr {$kind eq "ICGx" ? {1 2 3 4 5} : {4 8 12 16}}]
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      if {$next eq ""} {
        break
      }
      set fast [expr {$kind eq "BUFx" && $next >= 12 ? "f" : ""}]
      replace_cell [$inst getName] $kind$next$fast$suffix
      incr resized
    }
  }
  puts "clock drivers resized: $resized"
}

# The tie repair leaves the buffers that placement put on the old shared tie nets driving nothing (11 in run top-H).
# Buffers and tie cells whose outputs reach no pin are removed, until none is left.
proc remove_unloaded_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        continue
      }
      set output ""
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
      if {$output eq ""} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "unloaded buffers and ties removed: $removed"
}

proc repair_ties_and_clock_drivers {limit} {
  global tie_low_cell tie_high_cell
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_low_cell/L] 0]
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie_high_cell/H] 0]
  remove_unloaded_drivers
  repair_clock_drivers $limit
}
