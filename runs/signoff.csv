name,figure,value
hbin,bench_bank_spread_cycles,0
hbin,bench_prims_per_cycle,0.9728
hbin,bench_record_cycles,10
hbin,cell_area_um2,9687.93
hbin,core_area_um2,30100.6
hbin,die_area_um2,31650.7
hbin,excepted_endpoints,0
hbin,exceptions,2
hbin,hold_slack_ns,0.003602
hbin,period_ns,0.888
hbin,power_mw,95.9912
hbin,setup_slack_ns,0.004942
hbin,synth_cells,60245
hbin,timed_endpoints,70890
hbin,wire_length_um,451523
