# Register groups of the top's clock tree
# Registers west and east of the bank row form the strip groups, the rest split at the hub into four columns of
# the north trunk and four of the south strip. Columns keep the few bank reset flops off the leaves of distant
# registers, whose wire then broke the clock slew limit. The clock tree stage gives each group a branch, and the
# scan stage keeps each stretch of a chain within one group, because two branches can be tens of picoseconds apart
# at the fast corner.
proc clock_group_init {block} {
  global clock_group_bounds
  set west ""
  set east ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::block_masters} {
      set box [$inst getBBox]
      set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
      set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }
  }
  if {$west eq ""} {
    error "no bank instance, so the clock groups have no bounds"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set clock_group_bounds [list $west $east [expr {([$die yMin] + [$die yMax]) / 2}] [$core xMin] [$core dx]]
  set dbu [$block getDbUnitsPerMicron]
  set ::clock_south_edges [expr {[info exists ::south_column_edges]
    ? [lmap edge $::south_column_edges {expr {round($edge * $dbu)}}] : {}}]
}

proc clock_group {x y} {
  global clock_group_bounds
  lassign $clock_group_bounds bank_west bank_east hub_y core_x core_dx
  set half [expr {$y > $hub_y ? "north" : "south"}]
  if {$x < $bank_west} {
    return west_$half
  }
  if {$x > $bank_east} {
    return east_$half
  }
  if {$half eq "south" && [llength $::clock_south_edges] > 0} {
    set column 0
    foreach edge $::clock_south_edges {
      if {$x >= $edge} {
        incr column
      }
    }
    return south_$column
  }
  return ${half}_[expr {min(3, int(4.0 * ($x - $core_x) / $core_dx))}]
}
