name,figure,value
kura_bank,cell_area_um2,2467.04
kura_bank,core_area_um2,25180.2
kura_bank,die_area_um2,26658.3
kura_bank,excepted_endpoints,0
kura_bank,exceptions,2
kura_bank,hold_slack_ns,0.0046
kura_bank,period_ns,0.833
kura_bank,power_mw,82.1631
kura_bank,setup_slack_ns,0.00175
kura_bank,synth_cells,10103
kura_bank,timed_endpoints,13448
kura_bank,wire_length_um,191061
kura_bank_revb,cell_area_um2,2479.37
kura_bank_revb,cells_changed,259
kura_bank_revb,core_area_um2,25180.2
kura_bank_revb,die_area_um2,26658.3
kura_bank_revb,excepted_endpoints,0
kura_bank_revb,exceptions,2
kura_bank_revb,hold_slack_ns,0.00141
kura_bank_revb,period_ns,0.833
kura_bank_revb,power_mw,82.2054
kura_bank_revb,setup_slack_ns,0.002195
kura_bank_revb,synth_cells,10103
kura_bank_revb,timed_endpoints,13448
kura_bank_revb,wire_length_um,191260
