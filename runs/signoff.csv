name,figure,value
kura_bank,cell_area_um2,2481.24
kura_bank,core_area_um2,25180.2
kura_bank,die_area_um2,26658.3
kura_bank,excepted_endpoints,0
kura_bank,exceptions,2
kura_bank,hold_slack_ns,0.007042
kura_bank,period_ns,0.833
kura_bank,power_mw,82.1924
kura_bank,setup_slack_ns,0.001172
kura_bank,synth_cells,10103
kura_bank,timed_endpoints,13448
kura_bank,wire_length_um,191095
kura_bank_revb,cell_area_um2,2490.48
kura_bank_revb,cells_changed,230
kura_bank_revb,core_area_um2,25180.2
kura_bank_revb,die_area_um2,26658.3
kura_bank_revb,excepted_endpoints,0
kura_bank_revb,exceptions,2
kura_bank_revb,hold_slack_ns,0.002713
kura_bank_revb,period_ns,0.833
kura_bank_revb,power_mw,82.2209
kura_bank_revb,setup_slack_ns,0.001349
kura_bank_revb,synth_cells,10103
kura_bank_revb,timed_endpoints,13448
kura_bank_revb,wire_length_um,191175
kura_emt,bench_cycles,16680
kura_emt,bench_latency_cycles,10
kura_emt,bench_lookups_per_cycle,1
kura_emt,cell_area_um2,6288.62
kura_emt,core_area_um2,156372
kura_emt,die_area_um2,159983
kura_emt,excepted_endpoints,940
kura_emt,exceptions,30
kura_emt,hold_slack_ns,0.001997
kura_emt,max_delays_ns,0.833
kura_emt,period_ns,0.833
kura_emt,power_mw,386.308
kura_emt,setup_slack_ns,0.005439
kura_emt,synth_cells,24697
kura_emt,timed_endpoints,27426
kura_emt,wire_length_um,695865
