source flow/setup.tcl
source flow/report.tcl
source flow/revision_b_count.tcl
source flow/revision_b_common.tcl
set start $::env(ECO_START)
read_db $start.odb
source flow/net_names.tcl
rename_shadowed_nets
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# limits of the change
# The procedures of the bank's change stage read them under Revision B's names. Revision A's limits hold here, and
# the counts are reported against Revision B's share of added, resized and moved cells.
set revision_b_slew_limit 120
set revision_b_slew_target 117
set revision_b_setup_guard 5
set revision_b_hold_margin 2
set revision_b_change_limit 0.02
set revision_b_move_limit 0.01

# parasitics
# The start database's SPEF, extracted in a session of its own, holds for every net until a repair below changes it.
foreach corner $corners {
  read_spef -corner $corner ${start}_$corner.spef
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
record_start
freeze_design
stage_figures "routed"

# slew by threshold voltage swaps
set over [slew_nets $revision_b_slew_limit]
puts "nets over $revision_b_slew_limit ps: [llength $over]"
set slew_swaps 0
foreach net $over {
  puts [format "  %s %.1f ps" [$net getName] [net_slew $net]]
  if {![frozen_driver $net] && [slew_swap $net $revision_b_hold_margin]} {
    incr slew_swaps
  }
}
puts "slew swaps: $slew_swaps"
step_changes "slew swaps"

# edits without an estimator
# After estimate_parasitics the repairs time every net on estimates in place of the SPEF (a first try of this stage
# read hold at FF of -19.1 ps on 351 endpoints after repair_design, against the SPEF's -16.9 ps on 58). With no
# estimator the untouched nets keep their extracted wires, and the nets that the edits create are timed without
# wires until extraction. The global router is started before the first edit, so that it routes every net that the
# edits create or change.
global_route -start_incremental

# slew by buffers and sizing
# Clock nets are dont_touch, so a clock net over the limit is left as it is and reported.
set slews [driver_slews]
repair_design
step_changes "repair_design" $slews

# setup that the buffers took, by threshold voltage swaps alone
repair_timing -setup -sequence vt_swap -setup_margin 0
step_changes "setup swaps"
stage_figures "after the slew repair"

# hold buffers
# The top's swap stage has already moved the cells of these paths to slower threshold voltages as far as setup
# allows, so only buffers are left.
set hold_margin $revision_b_hold_margin
repair_hold $revision_b_setup_guard
step_changes "hold buffers"
stage_figures "after the hold buffers"

unset_case_analysis [get_ports scan_en]
foreach path [find_timing_paths -path_delay min -scenes {slow typical fast} -slack_max 0 -group_path_count 1000 \
                -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  puts [format "hold left: %s %.1f ps, setup %.1f ps" [get_full_name $endpoint] [get_property $path slack] \
    [get_property $endpoint slack_max]]
}
set_case_analysis 0 [get_ports scan_en]

# legalize the added and widened cells only
# Each new cell keeps one site free on either side, to leave the pin access of its neighbours as it was routed.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]
      || [[dict get $start_masters $name] getWidth] != [[$inst getMaster] getWidth]} {
    lappend changed [$inst getName]
  }
}
puts "cells added or widened: [llength $changed]"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -instances [get_cells $changed] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $changed] -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/6_5_eco_congestion.rpt
revision_b_changes $start.odb $block $build_dir/reports/6_5_eco_changes.rpt 0

# wires of the touched nets
# The detailed route runs in a session of its own (flow/route_eco_route.tcl).
set removed [remove_touched_wires]
puts "wires removed besides the global router's: $removed"

write_db $build_dir/6_5_eco_placed.odb
