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
set macro_supply_layer M4

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# placement
set place_density 0.60

# scan
set scan_chain_max 800
