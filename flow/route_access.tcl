# detailed route, started again after DRT-1231
# On a database that already has wires, the router's pin access can leave a pin of a wired net without an access
# point, and it then stops with DRT-1231. With retry set, the wire of each pin's net that the router names is removed,
# so that the net is routed afresh, and the router is started again, six times at most. The router's output is kept
# in router_log, where the names are read.
proc detailed_route_retry {router_log retry route_command} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $router_log $route_command} message]} {
      return
    }
    set text [read [set channel [open $router_log]]]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {!$retry || $attempt >= 6 || [llength $pins] == 0} {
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
}
