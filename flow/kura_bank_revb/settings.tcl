source flow/kura_bank/settings.tcl

# revision b
# The change starts from Revision A's final database and its SPEF. A swap takes a net to 78 ps, and the change's
# buffers take a net to the limit itself. Nets that the reroute takes over the limit are buffered after extraction to
# 12% under it (70.4 ps), because their new wires are routed once more.
set revision_b_slew_limit 80
set revision_b_slew_target 78
set revision_b_repair_slew_margin 12
set revision_b_hold_margin 2
set revision_b_setup_guard 1.5
set revision_b_change_limit 0.02
set revision_b_move_limit 0.01

# threshold voltage swap on the new wires
set swap_slew_limit 80
set swap_hold_target 0.5
# flops stay frozen
set swap_keep_registers 1
