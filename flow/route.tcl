source flow/setup.tcl
if {[info exists route_thread_count] && ![info exists ::env(THREADS)]} {
  set_thread_count $route_thread_count
}

# A level that sets route_part_iterations routes in two stages, each of which writes its database, so that a route
# longer than a session is not lost when the session stops. The first part (ROUTE_PART=first) runs the router's
# iterations 0 to route_part_iterations from the global routes and writes 6_2_route_1.odb. The second starts the
# router again on those wires: on a design that already has wires the router turns its first three iterations from
# full rip-up into incremental ones, which keep the wires, and its later iterations repair the violations. The
# incremental iterations still visit every tile of the die: on the bank's global route database (bank-O's flow, 3
# and 6 threads) the second part's first two iterations took 120 CPU minutes and left its 555 violations at 520,
# about as long as the two full iterations before them (142), and the split route took 301 CPU minutes against the
# one-stage route's 181 (runs/clean_rebuild.rst, section The detailed route in two stages). The top sets it.
set input 6_1_grt
set stage 6_2_route
set iterations $route_iterations
if {[info exists ::env(ROUTE_PART)]} {
  switch $::env(ROUTE_PART) {
    first {
      set stage 6_2_route_1
      set iterations $route_part_iterations
    }
    second {
      set input 6_2_route_1
    }
    default {
      error "ROUTE_PART is first or second, not $::env(ROUTE_PART)"
    }
  }
}
read_db $build_dir/$input.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# A level that sets route_drc_report_step keeps the router's violations every that many iterations
# (reports/STAGE_drc.rpt-ITERATION.rpt), to show where the last ones stand.
set report_step {}
if {[info exists route_drc_report_step]} {
  set report_step [list -drc_report_iter_step $route_drc_report_step]
}

# The second part starts from wires, so the router may stop with DRT-1231 (flow/route_access.tcl).
source flow/route_access.tcl
detailed_route_retry $build_dir/reports/${stage}_route.log [expr {$input eq "6_2_route_1"}] \
  "detailed_route -droute_end_iter $iterations -output_drc $build_dir/reports/${stage}_drc.rpt -verbose 1 $report_step"
check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt

write_db $build_dir/$stage.odb
