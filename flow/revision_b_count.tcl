# Cells added, resized and moved against Revision A's final database
# Fill, taps and macros are left out, as in the stage reports. Cells added and resized together are held to
# revision_b_change_limit of Revision A's cells, and cells moved to revision_b_move_limit. The change stage only
# reports the counts, and the final check fails on them.
proc revision_b_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc revision_b_changes {start_path block report {enforce 1}} {
  global revision_b_change_limit revision_b_move_limit
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_path
  set before [revision_b_cells [[$start_db getChip] getBlock]]
  set after [revision_b_cells $block]

  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend added "$name [lindex $cell 0]"
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $cell 0] ne $master} {
      lappend resized "$name $master [lindex $cell 0]"
    }
    if {[lindex $cell 1] ne $location || [lindex $cell 2] ne $orient} {
      lappend moved "$name $location [lindex $cell 1]"
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend removed "$name [lindex $cell 0]"
    }
  }
  odb::dbDatabase_destroy $start_db

  set count [dict size $before]
  set change_limit [expr {int(floor($revision_b_change_limit * $count))}]
  set move_limit [expr {int(floor($revision_b_move_limit * $count))}]
  set channel [open $report w]
  puts $channel "Revision A cells: $count"
  set changed [expr {[llength $added] + [llength $resized]}]
  puts $channel [format "cells added %d and resized %d: %d (at most %d)" [llength $added] [llength $resized] $changed \
    $change_limit]
  puts $channel [format "cells moved: %d (at most %d)" [llength $moved] $move_limit]
  puts $channel [format "cells removed: %d (at most 0)" [llength $removed]]
  foreach {what names} [list added $added resized $resized moved $moved removed $removed] {
    foreach line $names {
      puts $channel "$what $line"
    }
  }
  close $channel

  puts [format "cells added %d, resized %d, moved %d, removed %d of %d (limits %d added and resized, %d moved, 0)" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] $count $change_limit $move_limit]
  if {$enforce && ($changed > $change_limit || [llength $moved] > $move_limit || [llength $removed] > 0)} {
    error "Revision B changes more cells than its limits allow (see $report)"
  }
}
