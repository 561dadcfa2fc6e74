# Lookup ports take the west half of the north edge and results the east half, in the direction of the trunk.
# Writes and events share the south edge the same way, with scan at its east end. clk is at the middle.
proc place_edge_pins {edge patterns start end} {
  global block dbu pin_layer
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - 0.096 : [$die yMin] / double($dbu) + 0.096}]
  set step [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set x [expr {$start + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size {0.024 0.192}
    incr index
  }
}

set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set middle [expr {$die_width / 2}]
set edge_space 4.0

place_edge_pins north {read_op* read_slot* read_bucket* read_key* rst_n} $edge_space [expr {$middle - 2}]
place_edge_pins north {clk} [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins north {match_*} [expr {$middle + 2}] [expr {$die_width - $edge_space}]
place_edge_pins south {write_op* write_slot* write_bucket* write_codeword*} $edge_space [expr {$middle - 2}]
place_edge_pins south {event_*} [expr {$middle + 2}] [expr {$die_width - 16}]
place_edge_pins south {scan_en scan_in* scan_out*} [expr {$die_width - 14}] [expr {$die_width - $edge_space}]
