name,figure,value
rsq_bank-base,bench_one_bank_stores_per_kcycle,1000
rsq_bank-base,bench_one_source_stores_per_kcycle,1000
rsq_bank-base,bench_probes_per_kcycle,1000
rsq_bank-base,bench_store_latency_cycles,10
rsq_bank-base,bench_stores_per_kcycle,1000
rsq_bank-base,cell_area_um2,2293.01
rsq_bank-base,core_area_um2,9487.96
rsq_bank-base,die_area_um2,9487.96
rsq_bank-base,excepted_endpoints,0
rsq_bank-base,exceptions,2
rsq_bank-base,hold_slack_ns,0.007663
rsq_bank-base,period_ns,0.941176
rsq_bank-base,power_mw,78.6022
rsq_bank-base,setup_slack_ns,0.011464
rsq_bank-base,synth_cells,12157
rsq_bank-base,timed_endpoints,15942
rsq_bank-base,wire_length_um,136879
rsq_bank_hs-base,bench_one_bank_stores_per_kcycle,1000
rsq_bank_hs-base,bench_one_source_stores_per_kcycle,1000
rsq_bank_hs-base,bench_probes_per_kcycle,1000
rsq_bank_hs-base,bench_store_latency_cycles,10
rsq_bank_hs-base,bench_stores_per_kcycle,1000
rsq_bank_hs-base,cell_area_um2,2293.01
rsq_bank_hs-base,core_area_um2,9487.96
rsq_bank_hs-base,die_area_um2,9487.96
rsq_bank_hs-base,excepted_endpoints,0
rsq_bank_hs-base,exceptions,2
rsq_bank_hs-base,hold_slack_ns,0.007663
rsq_bank_hs-base,period_ns,0.888888
rsq_bank_hs-base,power_mw,82.3892
rsq_bank_hs-base,setup_slack_ns,0.011464
rsq_bank_hs-base,synth_cells,12157
rsq_bank_hs-base,timed_endpoints,15942
rsq_bank_hs-base,wire_length_um,136879
rsq_probe-base,bench_one_bank_stores_per_kcycle,1000
rsq_probe-base,bench_one_source_stores_per_kcycle,1000
rsq_probe-base,bench_probes_per_kcycle,1000
rsq_probe-base,bench_store_latency_cycles,10
rsq_probe-base,bench_stores_per_kcycle,1000
rsq_probe-base,cell_area_um2,4685.95
rsq_probe-base,core_area_um2,19970.6
rsq_probe-base,die_area_um2,19970.6
rsq_probe-base,excepted_endpoints,0
rsq_probe-base,exceptions,2
rsq_probe-base,hold_slack_ns,0.001752
rsq_probe-base,period_ns,0.941176
rsq_probe-base,power_mw,37.1612
rsq_probe-base,setup_slack_ns,0.008004
rsq_probe-base,synth_cells,20084
rsq_probe-base,timed_endpoints,34566
rsq_probe-base,wire_length_um,278138
rsq_probe-eco,bench_one_bank_stores_per_kcycle,1000
rsq_probe-eco,bench_one_source_stores_per_kcycle,1000
rsq_probe-eco,bench_probes_per_kcycle,1000
rsq_probe-eco,bench_store_latency_cycles,10
rsq_probe-eco,bench_stores_per_kcycle,1000
rsq_probe-eco,cell_area_um2,4685.95
rsq_probe-eco,core_area_um2,19970.6
rsq_probe-eco,die_area_um2,19970.6
rsq_probe-eco,excepted_endpoints,0
rsq_probe-eco,exceptions,2
rsq_probe-eco,hold_slack_ns,0.002791
rsq_probe-eco,period_ns,0.941176
rsq_probe-eco,power_mw,37.1625
rsq_probe-eco,setup_slack_ns,0.009045
rsq_probe-eco,synth_cells,20153
rsq_probe-eco,timed_endpoints,34566
rsq_probe-eco,wire_length_um,278152
rsq_probe_hs-base,bench_one_bank_stores_per_kcycle,1000
rsq_probe_hs-base,bench_one_source_stores_per_kcycle,1000
rsq_probe_hs-base,bench_probes_per_kcycle,1000
rsq_probe_hs-base,bench_store_latency_cycles,10
rsq_probe_hs-base,bench_stores_per_kcycle,1000
rsq_probe_hs-base,cell_area_um2,4685.95
rsq_probe_hs-base,core_area_um2,19970.6
rsq_probe_hs-base,die_area_um2,19970.6
rsq_probe_hs-base,excepted_endpoints,0
rsq_probe_hs-base,exceptions,2
rsq_probe_hs-base,hold_slack_ns,0.001752
rsq_probe_hs-base,period_ns,0.888888
rsq_probe_hs-base,power_mw,38.6575
rsq_probe_hs-base,setup_slack_ns,0.008004
rsq_probe_hs-base,synth_cells,20084
rsq_probe_hs-base,timed_endpoints,34566
rsq_probe_hs-base,wire_length_um,278138
rsq_probe_hs-eco,bench_one_bank_stores_per_kcycle,1000
rsq_probe_hs-eco,bench_one_source_stores_per_kcycle,1000
rsq_probe_hs-eco,bench_probes_per_kcycle,1000
rsq_probe_hs-eco,bench_store_latency_cycles,10
rsq_probe_hs-eco,bench_stores_per_kcycle,1000
rsq_probe_hs-eco,cell_area_um2,4685.95
rsq_probe_hs-eco,core_area_um2,19970.6
rsq_probe_hs-eco,die_area_um2,19970.6
rsq_probe_hs-eco,excepted_endpoints,0
rsq_probe_hs-eco,exceptions,2
rsq_probe_hs-eco,hold_slack_ns,0.002791
rsq_probe_hs-eco,period_ns,0.888888
rsq_probe_hs-eco,power_mw,38.6588
rsq_probe_hs-eco,setup_slack_ns,0.009045
rsq_probe_hs-eco,synth_cells,20153
rsq_probe_hs-eco,timed_endpoints,34566
rsq_probe_hs-eco,wire_length_um,278152
rsq_top-base,bench_one_bank_stores_per_kcycle,1000
rsq_top-base,bench_one_source_stores_per_kcycle,1000
rsq_top-base,bench_probes_per_kcycle,1000
rsq_top-base,bench_store_latency_cycles,10
rsq_top-base,bench_stores_per_kcycle,1000
rsq_top-base,cell_area_um2,2055.74
rsq_top-base,core_area_um2,76003.2
rsq_top-base,die_area_um2,76003.2
rsq_top-base,excepted_endpoints,18
rsq_top-base,exceptions,10
rsq_top-base,hold_slack_ns,0.007637
rsq_top-base,max_delays_ns,10.9412
rsq_top-base,multicycles,3
rsq_top-base,period_ns,0.941176
rsq_top-base,power_mw,366.559
rsq_top-base,setup_slack_ns,0.083407
rsq_top-base,synth_cells,8560
rsq_top-base,timed_endpoints,15878
rsq_top-base,wire_length_um,705892
rsq_top-eco,bench_one_bank_stores_per_kcycle,1000
rsq_top-eco,bench_one_source_stores_per_kcycle,1000
rsq_top-eco,bench_probes_per_kcycle,1000
rsq_top-eco,bench_store_latency_cycles,10
rsq_top-eco,bench_stores_per_kcycle,1000
rsq_top-eco,cell_area_um2,2055.74
rsq_top-eco,core_area_um2,76003.2
rsq_top-eco,die_area_um2,76003.2
rsq_top-eco,excepted_endpoints,18
rsq_top-eco,exceptions,10
rsq_top-eco,hold_slack_ns,0.007637
rsq_top-eco,max_delays_ns,10.9412
rsq_top-eco,multicycles,3
rsq_top-eco,period_ns,0.941176
rsq_top-eco,power_mw,366.561
rsq_top-eco,setup_slack_ns,0.082717
rsq_top-eco,synth_cells,8560
rsq_top-eco,timed_endpoints,15878
rsq_top-eco,wire_length_um,705892
rsq_top_hs-base,bench_one_bank_stores_per_kcycle,1000
rsq_top_hs-base,bench_one_source_stores_per_kcycle,1000
rsq_top_hs-base,bench_probes_per_kcycle,1000
rsq_top_hs-base,bench_store_latency_cycles,10
rsq_top_hs-base,bench_stores_per_kcycle,1000
rsq_top_hs-base,cell_area_um2,2055.74
rsq_top_hs-base,core_area_um2,76003.2
rsq_top_hs-base,die_area_um2,76003.2
rsq_top_hs-base,excepted_endpoints,18
rsq_top_hs-base,exceptions,10
rsq_top_hs-base,hold_slack_ns,0.007637
rsq_top_hs-base,max_delays_ns,10.8889
rsq_top_hs-base,multicycles,3
rsq_top_hs-base,period_ns,0.888888
rsq_top_hs-base,power_mw,384.113
rsq_top_hs-base,setup_slack_ns,0.031119
rsq_top_hs-base,synth_cells,8560
rsq_top_hs-base,timed_endpoints,15878
rsq_top_hs-base,wire_length_um,705892
rsq_top_hs-eco,bench_one_bank_stores_per_kcycle,1000
rsq_top_hs-eco,bench_one_source_stores_per_kcycle,1000
rsq_top_hs-eco,bench_probes_per_kcycle,1000
rsq_top_hs-eco,bench_store_latency_cycles,10
rsq_top_hs-eco,bench_stores_per_kcycle,1000
rsq_top_hs-eco,cell_area_um2,2055.74
rsq_top_hs-eco,core_area_um2,76003.2
rsq_top_hs-eco,die_area_um2,76003.2
rsq_top_hs-eco,excepted_endpoints,18
rsq_top_hs-eco,exceptions,10
rsq_top_hs-eco,hold_slack_ns,0.007637
rsq_top_hs-eco,max_delays_ns,10.8889
rsq_top_hs-eco,multicycles,3
rsq_top_hs-eco,period_ns,0.888888
rsq_top_hs-eco,power_mw,384.114
rsq_top_hs-eco,setup_slack_ns,0.030429
rsq_top_hs-eco,synth_cells,8560
rsq_top_hs-eco,timed_endpoints,15878
rsq_top_hs-eco,wire_length_um,705892
