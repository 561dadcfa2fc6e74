source flow/setup.tcl
source flow/report.tcl
source flow/revision_b_count.tcl
source flow/revision_b_common.tcl
read_db $build_dir/6_3_eco.odb
source flow/net_names.tcl
rename_shadowed_nets
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

# parasitics of the change stage's wires, extracted in a session of their own
proc read_eco_spef {} {
  global corners build_dir
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_3_eco.spef
  }
}
read_eco_spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
record_start
freeze_design
stage_figures "change stage, extracted"

# slew by threshold voltage swaps
# The swap must keep the hold slack through the driver at the change's hold margin or where it was, because no hold
# repair follows in this stage.
set over [slew_nets $revision_b_slew_limit]
puts "nets over $revision_b_slew_limit ps after the reroute: [llength $over]"
set repair {}
set slew_swaps 0
foreach net $over {
  puts [format "  %s %.1f ps" [$net getName] [net_slew $net]]
  if {![frozen_driver $net] && [slew_swap $net $revision_b_hold_margin]} {
    incr slew_swaps
  } else {
    puts "    left for a buffer"
    lappend repair $net
  }
}
puts "slew swaps: $slew_swaps"
step_changes "slew swaps after the reroute"

if {[llength $repair] == 0} {
  puts "nets left for buffers: 0"
  if {[route_session]} {
    write_db $build_dir/6_3_repair_placed.odb
  } else {
    write_db $build_dir/6_3_repair.odb
  }
  exit
}

# buffers on the nets left over
# Only these nets are free for the repair, and they are taken to a margin under the limit, because their new wires
# are routed once more.
set started [begin_edits read_eco_spef]
repair_nets $repair $revision_b_repair_slew_margin "repair_design after the reroute"
repair_timing -setup -sequence vt_swap -setup_margin $revision_b_setup_guard
step_changes "setup swaps after the reroute"
stage_figures "after the repair"

legalize_changed $build_dir/reports/6_3_repair_congestion.rpt $started
revision_b_changes $::env(ECO_START) $block $build_dir/reports/6_3_repair_changes.rpt 0
if {[route_session]} {
  write_unrouted 6_3_repair
  exit
}
route_touched $build_dir/reports/6_3_repair_drc.rpt
check_antennas -report_file $build_dir/reports/6_3_repair_antennas.rpt
global_connect

write_db $build_dir/6_3_repair.odb
