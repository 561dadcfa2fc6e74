source flow/setup.tcl
read_db $build_dir/6_5_eco_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set unwired 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
puts "nets without wires: $unwired"

# detailed route of the touched nets
# The router's pin access on the changed placement can leave a pin of an untouched net without an access point, and
# it then stops with DRT-1231. The wire of that pin's net is removed, so that the net is routed afresh, and the
# router is started again.
set drc_report $build_dir/reports/6_5_eco_drc.rpt
set router_log $build_dir/reports/6_5_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $router_log "detailed_route -droute_end_iter $route_iterations -output_drc $drc_report \
                 -verbose 1"} message]} {
    break
  }
  set text [read [set channel [open $router_log]]]
  close $channel
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$attempt >= 6 || [llength $pins] == 0} {
    error $message
  }
  foreach {- name} $pins {
    set term [$block findITerm $name]
    if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
      error "no pin $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "attempt $attempt: wire of [$net getName] removed for $name"
  }
}
check_antennas -report_file $build_dir/reports/6_5_eco_antennas.rpt
global_connect

write_db $build_dir/6_5_eco.odb
