# change stage on the routed top (flow/route_eco.tcl), from the swap stage
# Run top-Z's sign-off left one setup endpoint at -0.5 ps at SS, three pins over 120 ps on long wires in the south
# strip and one flop clock pin at 61.1 ps at TT on a leaf wire that detours to the die's edge. The stage swaps cells to
# faster threshold voltages for setup, buffers the nets over the limit and moves such a flop next to its leaf buffer.
# A clock gate, clock buffer or macro clock input over the clock pin limit gets a twin of its net's driver (run
# top-AC's routed database: three clock gate inputs and a clock repeater at 60.5 to 61.5 ps at SS and FF). The clock
# pin limit keeps 2 ps under the specification's 60 ps and holds at SS, TT and FF.
set final_eco_slew_limit 120
set final_eco_repair_slew_margin 12
set final_eco_setup_guard 3
set final_eco_hold_margin 2
set final_eco_clock_slew_limit 58
