name,figure,value
hbin,bench_bank_spread_cycles,0
hbin,bench_prims_per_cycle,0.9728
hbin,bench_record_cycles,10
hbin,cell_area_um2,9672.42
hbin,core_area_um2,30100.6
hbin,die_area_um2,31650.7
hbin,excepted_endpoints,0
hbin,exceptions,2
hbin,hold_slack_ns,0.001117
hbin,period_ns,0.941
hbin,power_mw,92.7808
hbin,setup_slack_ns,0.002282
hbin,synth_cells,61224
hbin,timed_endpoints,70384
hbin,wire_length_um,438868
hbin_eco,bench_bank_spread_cycles,0
hbin_eco,bench_prims_per_cycle,0.9728
hbin_eco,bench_record_cycles,10
hbin_eco,cell_area_um2,9683.77
hbin_eco,core_area_um2,30100.6
hbin_eco,die_area_um2,31650.7
hbin_eco,excepted_endpoints,0
hbin_eco,exceptions,2
hbin_eco,hold_slack_ns,0.004475
hbin_eco,period_ns,0.941
hbin_eco,power_mw,92.807
hbin_eco,setup_slack_ns,0.00228
hbin_eco,synth_cells,61230
hbin_eco,timed_endpoints,70450
hbin_eco,wire_length_um,440019
