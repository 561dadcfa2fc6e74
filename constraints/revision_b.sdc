# hold
# Read after a mode's own file. Setup uncertainty stays at that file's 25 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# transition
# The clock paths keep the 60 ps limit of the mode's own file, which is the lower one.
set_max_transition 80 [current_design]
