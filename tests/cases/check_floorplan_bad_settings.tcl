source flow/kura_bank/settings.tcl

# writes planned on the north edge, a core planned for 60% and a wider keep-out than the rows leave
set north_pins {clk rst_n read_* match_* write_*}
set south_pins {event_* scan_*}
set core_utilization 0.60
set macro_halo 4.0
