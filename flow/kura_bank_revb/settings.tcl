source flow/kura_bank/settings.tcl

# revision b
# The change starts from Revision A's final database and its SPEF. A swap takes a net to 78 ps. A net driven by a
# flop, macro or port goes to 12% under the limit (70.4 ps), because no swap can mend it after the reroute, which
# took one such net from 74.8 to 83.6 ps in run bank-revB-2.
set revision_b_slew_limit 80
set revision_b_slew_target 78
set revision_b_frozen_slew_margin 12
set revision_b_hold_margin 2
set revision_b_setup_guard 1.5
set revision_b_change_limit 0.02
set revision_b_move_limit 0.01

# threshold voltage swap on the new wires
set swap_slew_limit 80
set swap_hold_target 0.5
