source flow/setup.tcl
set stage 6_5_eco
if {[info exists ::env(ROUTE_STAGE)]} {
  set stage $::env(ROUTE_STAGE)
}
read_db $build_dir/${stage}_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "nets without wires: $unwired"

# A change stage that changed no net leaves nothing to route. The router would still work through every tile of the
# die in each of its opening iterations before it found that out.
if {$unwired == 0} {
  write_db $build_dir/$stage.odb
  exit
}

# detailed route of the touched nets
# The router's pin access on the changed placement can leave a pin of an untouched net without an access point, and
# it then stops with DRT-1231 (flow/route_access.tcl). The router's violations are kept at every iteration at a
# level that sets route_drc_report_step, to show where they stand.
set report_step {}
if {[info exists route_drc_report_step]} {
  set report_step [list -drc_report_iter_step $route_drc_report_step]
}
set drc_report $build_dir/reports/${stage}_drc.rpt
source flow/route_access.tcl
detailed_route_retry $build_dir/reports/${stage}_route.log 1 \
  "detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1 $report_step"
check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt
global_connect

write_db $build_dir/$stage.odb
