# core clock
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is low in functional mode, so the scan multiplexers pass only functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# Timing views are written with ::timing_views set, because write_timing_model adds the clock driver's
# delay to every arc of the view.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# transition
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macro has a typical view only, so it carries twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set bank_outside 600

# north edge
set north_inputs [get_ports {rst_n read_*}]
set north_outputs [get_ports match_*]
set_input_delay {*}$outside -max $bank_outside $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $bank_outside $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# south edge
set south_inputs [get_ports {write_* scan_in[*]}]
set south_outputs [get_ports {event_* scan_out[*]}]
set_input_delay {*}$outside -max $bank_outside $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $bank_outside $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
