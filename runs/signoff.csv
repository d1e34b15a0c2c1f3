name,figure,value
rsq_bank-base,bench_one_bank_stores_per_kcycle,1000
rsq_bank-base,bench_one_source_stores_per_kcycle,1000
rsq_bank-base,bench_probes_per_kcycle,1000
rsq_bank-base,bench_store_latency_cycles,10
rsq_bank-base,bench_stores_per_kcycle,1000
rsq_bank-base,cell_area_um2,2248.79
rsq_bank-base,core_area_um2,9487.96
rsq_bank-base,die_area_um2,9487.96
rsq_bank-base,excepted_endpoints,0
rsq_bank-base,exceptions,2
rsq_bank-base,hold_slack_ns,0.00818
rsq_bank-base,period_ns,0.941176
rsq_bank-base,power_mw,78.448
rsq_bank-base,setup_slack_ns,0.00458
rsq_bank-base,synth_cells,11530
rsq_bank-base,timed_endpoints,15932
rsq_bank-base,wire_length_um,137405
rsq_probe-base,bench_one_bank_stores_per_kcycle,1000
rsq_probe-base,bench_one_source_stores_per_kcycle,1000
rsq_probe-base,bench_probes_per_kcycle,1000
rsq_probe-base,bench_store_latency_cycles,10
rsq_probe-base,bench_stores_per_kcycle,1000
rsq_probe-base,cell_area_um2,4651.09
rsq_probe-base,core_area_um2,19970.6
rsq_probe-base,die_area_um2,19970.6
rsq_probe-base,excepted_endpoints,0
rsq_probe-base,exceptions,2
rsq_probe-base,hold_slack_ns,0.005022
rsq_probe-base,period_ns,0.941176
rsq_probe-base,power_mw,37.0872
rsq_probe-base,setup_slack_ns,0.00568
rsq_probe-base,synth_cells,19936
rsq_probe-base,timed_endpoints,34574
rsq_probe-base,wire_length_um,276777
rsq_probe-eco,bench_one_bank_stores_per_kcycle,1000
rsq_probe-eco,bench_one_source_stores_per_kcycle,1000
rsq_probe-eco,bench_probes_per_kcycle,1000
rsq_probe-eco,bench_store_latency_cycles,10
rsq_probe-eco,bench_stores_per_kcycle,1000
rsq_probe-eco,cell_area_um2,4651.09
rsq_probe-eco,core_area_um2,19970.6
rsq_probe-eco,die_area_um2,19970.6
rsq_probe-eco,excepted_endpoints,0
rsq_probe-eco,exceptions,2
rsq_probe-eco,hold_slack_ns,0.003093
rsq_probe-eco,period_ns,0.941176
rsq_probe-eco,power_mw,37.0897
rsq_probe-eco,setup_slack_ns,0.005628
rsq_probe-eco,synth_cells,19993
rsq_probe-eco,timed_endpoints,34574
rsq_probe-eco,wire_length_um,276865
rsq_top-base,bench_one_bank_stores_per_kcycle,1000
rsq_top-base,bench_one_source_stores_per_kcycle,1000
rsq_top-base,bench_probes_per_kcycle,1000
rsq_top-base,bench_store_latency_cycles,10
rsq_top-base,bench_stores_per_kcycle,1000
rsq_top-base,cell_area_um2,1976.48
rsq_top-base,core_area_um2,76003.2
rsq_top-base,die_area_um2,76003.2
rsq_top-base,excepted_endpoints,18
rsq_top-base,exceptions,10
rsq_top-base,hold_slack_ns,0.007881
rsq_top-base,max_delays_ns,10.9412
rsq_top-base,multicycles,3
rsq_top-base,period_ns,0.941176
rsq_top-base,power_mw,365.743
rsq_top-base,setup_slack_ns,0.048358
rsq_top-base,synth_cells,8568
rsq_top-base,timed_endpoints,15878
rsq_top-base,wire_length_um,699113
rsq_top-eco,bench_one_bank_stores_per_kcycle,1000
rsq_top-eco,bench_one_source_stores_per_kcycle,1000
rsq_top-eco,bench_probes_per_kcycle,1000
rsq_top-eco,bench_store_latency_cycles,10
rsq_top-eco,bench_stores_per_kcycle,1000
rsq_top-eco,cell_area_um2,1976.48
rsq_top-eco,core_area_um2,76003.2
rsq_top-eco,die_area_um2,76003.2
rsq_top-eco,excepted_endpoints,18
rsq_top-eco,exceptions,10
rsq_top-eco,hold_slack_ns,0.005801
rsq_top-eco,max_delays_ns,10.9412
rsq_top-eco,multicycles,3
rsq_top-eco,period_ns,0.941176
rsq_top-eco,power_mw,365.745
rsq_top-eco,setup_slack_ns,0.048416
rsq_top-eco,synth_cells,8568
rsq_top-eco,timed_endpoints,15878
rsq_top-eco,wire_length_um,699113
