set design kura_bank
set clock_period 833
set thread_count 8

# synthesis
set vt_list {LVT RVT SLVT}
set slvt_limit 0.32
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set macro_masters {fakeram_256x128}
set macro_index_pattern {g_ram\\?\[(\d+)\\?\]}

# floorplan
set core_utilization 0.52
set utilization_tolerance 0.03
set die_margin 2.16
set macro_halo 2.0
set slot_channel 20.0
set row_gap 10.0
set tap_distance 25

# pins
set pin_layer M5
set north_pins {clk rst_n read_* match_*}
set south_pins {write_* event_* scan_*}
set east_pins {}
set west_pins {}

# power grid
set supply_pin_layers {M6}
set rail_pitch 0.54
# The M5 offset keeps every strap clear of the SRAM edges, because a strap that ends half on a supply bar
# gets no via there.
set straps {
  {M5 0.12 0.072 5.4 0.600}
  {M6 0.288 0.096 5.4 0.513}
}
# The regular M5 pattern meets the VSS rails of the east slot channels (x 78.4 to 94.3) only at x 83.8 and 89.2,
# because its straps at 78.4 and 94.6 lie on or past the row ends, so 5 um of rail at each end has no via stack.
# One more pair stands inside each end, at x 79.5 and 93.2 (layer, width, spacing, pitch, offset, count).
set channel_straps {
  {M5 0.12 0.072 13.7 77.34 2}
}
set macro_supply_layer M4

# port registers, whose mean clock latency the views give the top (flow/views.tcl)
set port_register_ports {{read_* write_*} {match_* event_*}}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_iterations 64

# placement
set place_density 0.60

# scan
set scan_chain_max 800

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_length 50
# The SRAMs are clocked ahead of the register leaves, which meets their 50 ps input hold with few buffers and gives
# the read path the same time. The offset is set at the slow corner and shrinks to about half at the fast one.
set macro_clock_offset 50
set macro_clock_buffer BUFx8_ASAP7_75t_L
# The macro and port clock links are cut into parts of at most this length (um) by repeaters, so that the wire at
# their ends stays under the 60 ps clock path limit (flow/cts.tcl).
set clock_link_length 80
set clock_link_repeater BUFx12f_ASAP7_75t_L
set balanced_outputs {match_*}

# repair
# The margins leave Revision B (80 ps transition, 10 ps hold uncertainty) to a small ECO: 120 ps less 33% is 80 ps.
set slew_margin 33
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 20
set route_setup_margin 5
set max_wire_length 80

# hold eco
# The ECO reroutes every net, which moves hold by up to about 7 ps either way, so it repairs to 10 ps. The setup
# guard stays at 2 ps because the input port paths have only a few ps of SS setup to give.
set eco_hold_margin 10
set eco_setup_margin 2

# threshold voltage swap
# The full reroute of the hold ECO moves the port reference register by a few ps, so the input port paths that the
# ECO left at its 2 ps setup guard are taken back to 1.5 ps by SLVT swaps on the routed wires.
set swap_setup_guard 1.5
set swap_hold_floor 3
# the SDC's transition limit (ps): drivers of nets over it on the ECO's wires are moved to SLVT
set swap_slew_limit 120
