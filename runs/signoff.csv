name,figure,value
hbin,bench_bank_spread_cycles,0
hbin,bench_prims_per_cycle,0.9728
hbin,bench_record_cycles,10
hbin,cell_area_um2,10160
hbin,core_area_um2,31728.4
hbin,die_area_um2,33319.4
hbin,excepted_endpoints,0
hbin,exceptions,2
hbin,hold_slack_ns,0.005005
hbin,period_ns,0.941
hbin,power_mw,94.2686
hbin,setup_slack_ns,0.005592
hbin,synth_cells,63765
hbin,timed_endpoints,72974
hbin,wire_length_um,480943
