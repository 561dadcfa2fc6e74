# The banks leave only M7, which runs north-south, above them. Long-wire repair places buffers along straight
# lines, which legalization drops into the bank channels, and a net from one channel to the next must then cross
# a bank east-west. Such buffers are moved out of the bank row into the north trunk or the south strip.
proc clear_bank_crossings {} {
  global block_masters macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend banks [$inst getBBox]
    }
  }
  set bottom [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
  set west [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
  set middle [expr {($bottom + $top) / 2}]

  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set terms {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {$found} {
        lappend terms [list $term $x $y]
      }
    }
    if {[llength $terms] < 2} {
      continue
    }
    set xs [lmap item $terms {lindex $item 1}]
    set ys [lmap item $terms {lindex $item 2}]
    if {[tcl::mathfunc::min {*}$ys] <= $bottom || [tcl::mathfunc::max {*}$ys] >= $top} {
      continue
    }
    set crossing 0
    foreach box $banks {
      if {[tcl::mathfunc::min {*}$xs] < [$box xMin] && [tcl::mathfunc::max {*}$xs] > [$box xMax]} {
        set crossing 1
      }
    }
    if {!$crossing} {
      continue
    }
    foreach item $terms {
      lassign $item term x y
      set inst [$term getInst]
      set master [$inst getMaster]
      if {$x <= $west || $x >= $east || [$inst isFixed] || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      if {$y > $middle} {
        $inst setLocation $inst_x [expr {$top + $halo + $row_height}]
      } else {
        $inst setLocation $inst_x [expr {$bottom - $halo - 2 * $row_height - [$master getHeight]}]
      }
      incr moved
    }
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "buffers moved off the bank row: $moved"
  return $moved
}

for {set pass 0} {$pass < 3 && [clear_bank_crossings] > 0} {incr pass} {
}

# The tree below the trunk's taps left a few leaf buffers up to 55 um from their registers (run top-F:
# clkbuf_4_11__f_clock_north_2_tap at x = 361 um for registers at 302 to 315 um), and those leaves reached 82 ps of
# clock slew at SS on placement wires against the 60 ps limit. A buffer that drives register clock pins and stands
# more than clock_leaf_reach from their centroid is moved to the centroid before routing.
set clock_leaf_reach 15

proc center_clock_leaves {} {
  global clock_leaf_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst isFixed] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      if {!$found} {
        error "clock pin [$term getName] has no location"
      }
      lappend xs $x
      lappend ys $y
      if {![regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set cx [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set cy [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $cx, $y - $cy) / $dbu}]
    if {$distance > $clock_leaf_reach} {
      puts [format "clock leaf %s moved %.1f um to the centroid of its %d loads" [$inst getName] $distance [llength $xs]]
      $inst setLocation $cx $cy
      incr moved
    }
  }
  if {$moved > 0} {
    detailed_placement
  }
  puts "clock leaf buffers moved: $moved"
}

center_clock_leaves
