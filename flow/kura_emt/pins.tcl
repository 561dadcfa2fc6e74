# Each group is spread evenly over its stretch of one edge, in name order, on the tracks of the edge's pin layer.
proc place_edge_pins {edge patterns from to} {
  global block dbu horizontal_pin_layer vertical_pin_layer
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set step [expr {($to - $from) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {0.012 + round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west {
        place_pin -pin_name $port -layer $horizontal_pin_layer -location [list 0.096 $along] -pin_size {0.192 0.024}
      }
      east {
        place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$die_width - 0.096}] $along] \
          -pin_size {0.192 0.024}
      }
      south {
        place_pin -pin_name $port -layer $vertical_pin_layer -location [list $along 0.096] -pin_size {0.024 0.192}
      }
    }
    incr index
  }
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bank_middle [expr {$die_margin + $south_strip + $bank_height / 2}]
set north_end [expr {$die_height - $die_margin}]
set middle [expr {$die_width / 2}]

# west and east edges
# Lookups enter on the north part of the west edge, beside the trunk, and results leave on the north part of
# the east edge.
place_edge_pins west {lookup_valid lookup_tag* lookup_key*} $bank_middle $north_end
place_edge_pins east {result_valid result_hit result_error result_tag* result_value*} $bank_middle $north_end

# south edge
# clk enters at the middle, where the clock trunk starts toward the die centre. The update link lies west of it,
# over the update queue, and the resets, the register port and scan lie east of it.
place_edge_pins south {clk} [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins south {update_*} [expr {0.1 * $die_width}] [expr {$middle - 2}]
place_edge_pins south {rst_n cfg_clk cfg_rst_n cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata*} \
  [expr {$middle + 2}] [expr {0.75 * $die_width}]
place_edge_pins south {scan_en scan_in* scan_out*} [expr {0.75 * $die_width}] [expr {0.95 * $die_width}]
