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
rsq_probe-base,cell_area_um2,4666.55
rsq_probe-base,core_area_um2,19970.6
rsq_probe-base,die_area_um2,19970.6
rsq_probe-base,excepted_endpoints,0
rsq_probe-base,exceptions,2
rsq_probe-base,hold_slack_ns,0.002816
rsq_probe-base,period_ns,0.941176
rsq_probe-base,power_mw,37.1386
rsq_probe-base,setup_slack_ns,0.00688
rsq_probe-base,synth_cells,20119
rsq_probe-base,timed_endpoints,34580
rsq_probe-base,wire_length_um,281973
rsq_probe-eco,bench_one_bank_stores_per_kcycle,1000
rsq_probe-eco,bench_one_source_stores_per_kcycle,1000
rsq_probe-eco,bench_probes_per_kcycle,1000
rsq_probe-eco,bench_store_latency_cycles,10
rsq_probe-eco,bench_stores_per_kcycle,1000
rsq_probe-eco,cell_area_um2,4666.55
rsq_probe-eco,core_area_um2,19970.6
rsq_probe-eco,die_area_um2,19970.6
rsq_probe-eco,excepted_endpoints,0
rsq_probe-eco,exceptions,2
rsq_probe-eco,hold_slack_ns,0.002824
rsq_probe-eco,period_ns,0.941176
rsq_probe-eco,power_mw,37.1406
rsq_probe-eco,setup_slack_ns,0.006882
rsq_probe-eco,synth_cells,20183
rsq_probe-eco,timed_endpoints,34580
rsq_probe-eco,wire_length_um,282062
rsq_probe_hs-base,bench_one_bank_stores_per_kcycle,1000
rsq_probe_hs-base,bench_one_source_stores_per_kcycle,1000
rsq_probe_hs-base,bench_probes_per_kcycle,1000
rsq_probe_hs-base,bench_store_latency_cycles,10
rsq_probe_hs-base,bench_stores_per_kcycle,1000
rsq_probe_hs-base,cell_area_um2,4666.55
rsq_probe_hs-base,core_area_um2,19970.6
rsq_probe_hs-base,die_area_um2,19970.6
rsq_probe_hs-base,excepted_endpoints,0
rsq_probe_hs-base,exceptions,2
rsq_probe_hs-base,hold_slack_ns,0.002816
rsq_probe_hs-base,period_ns,0.888888
rsq_probe_hs-base,power_mw,38.6336
rsq_probe_hs-base,setup_slack_ns,0.00688
rsq_probe_hs-base,synth_cells,20119
rsq_probe_hs-base,timed_endpoints,34580
rsq_probe_hs-base,wire_length_um,281973
rsq_probe_hs-eco,bench_one_bank_stores_per_kcycle,1000
rsq_probe_hs-eco,bench_one_source_stores_per_kcycle,1000
rsq_probe_hs-eco,bench_probes_per_kcycle,1000
rsq_probe_hs-eco,bench_store_latency_cycles,10
rsq_probe_hs-eco,bench_stores_per_kcycle,1000
rsq_probe_hs-eco,cell_area_um2,4666.55
rsq_probe_hs-eco,core_area_um2,19970.6
rsq_probe_hs-eco,die_area_um2,19970.6
rsq_probe_hs-eco,excepted_endpoints,0
rsq_probe_hs-eco,exceptions,2
rsq_probe_hs-eco,hold_slack_ns,0.002824
rsq_probe_hs-eco,period_ns,0.888888
rsq_probe_hs-eco,power_mw,38.6357
rsq_probe_hs-eco,setup_slack_ns,0.006882
rsq_probe_hs-eco,synth_cells,20183
rsq_probe_hs-eco,timed_endpoints,34580
rsq_probe_hs-eco,wire_length_um,282062
rsq_top-base,bench_one_bank_stores_per_kcycle,1000
rsq_top-base,bench_one_source_stores_per_kcycle,1000
rsq_top-base,bench_probes_per_kcycle,1000
rsq_top-base,bench_store_latency_cycles,10
rsq_top-base,bench_stores_per_kcycle,1000
rsq_top-base,cell_area_um2,2012.46
rsq_top-base,core_area_um2,76003.2
rsq_top-base,die_area_um2,76003.2
rsq_top-base,excepted_endpoints,18
rsq_top-base,exceptions,10
rsq_top-base,hold_slack_ns,0.011788
rsq_top-base,max_delays_ns,10.9412
rsq_top-base,multicycles,3
rsq_top-base,period_ns,0.941176
rsq_top-base,power_mw,366.044
rsq_top-base,setup_slack_ns,0.075418
rsq_top-base,synth_cells,8406
rsq_top-base,timed_endpoints,15878
rsq_top-base,wire_length_um,704863
rsq_top-eco,bench_one_bank_stores_per_kcycle,1000
rsq_top-eco,bench_one_source_stores_per_kcycle,1000
rsq_top-eco,bench_probes_per_kcycle,1000
rsq_top-eco,bench_store_latency_cycles,10
rsq_top-eco,bench_stores_per_kcycle,1000
rsq_top-eco,cell_area_um2,2012.46
rsq_top-eco,core_area_um2,76003.2
rsq_top-eco,die_area_um2,76003.2
rsq_top-eco,excepted_endpoints,18
rsq_top-eco,exceptions,10
rsq_top-eco,hold_slack_ns,0.011788
rsq_top-eco,max_delays_ns,10.9412
rsq_top-eco,multicycles,3
rsq_top-eco,period_ns,0.941176
rsq_top-eco,power_mw,366.046
rsq_top-eco,setup_slack_ns,0.075438
rsq_top-eco,synth_cells,8406
rsq_top-eco,timed_endpoints,15878
rsq_top-eco,wire_length_um,704863
rsq_top_hs-base,bench_one_bank_stores_per_kcycle,1000
rsq_top_hs-base,bench_one_source_stores_per_kcycle,1000
rsq_top_hs-base,bench_probes_per_kcycle,1000
rsq_top_hs-base,bench_store_latency_cycles,10
rsq_top_hs-base,bench_stores_per_kcycle,1000
rsq_top_hs-base,cell_area_um2,2012.46
rsq_top_hs-base,core_area_um2,76003.2
rsq_top_hs-base,die_area_um2,76003.2
rsq_top_hs-base,excepted_endpoints,18
rsq_top_hs-base,exceptions,10
rsq_top_hs-base,hold_slack_ns,0.011788
rsq_top_hs-base,max_delays_ns,10.8889
rsq_top_hs-base,multicycles,3
rsq_top_hs-base,period_ns,0.888888
rsq_top_hs-base,power_mw,383.567
rsq_top_hs-base,setup_slack_ns,0.02313
rsq_top_hs-base,synth_cells,8406
rsq_top_hs-base,timed_endpoints,15878
rsq_top_hs-base,wire_length_um,704863
rsq_top_hs-eco,bench_one_bank_stores_per_kcycle,1000
rsq_top_hs-eco,bench_one_source_stores_per_kcycle,1000
rsq_top_hs-eco,bench_probes_per_kcycle,1000
rsq_top_hs-eco,bench_store_latency_cycles,10
rsq_top_hs-eco,bench_stores_per_kcycle,1000
rsq_top_hs-eco,cell_area_um2,2012.46
rsq_top_hs-eco,core_area_um2,76003.2
rsq_top_hs-eco,die_area_um2,76003.2
rsq_top_hs-eco,excepted_endpoints,18
rsq_top_hs-eco,exceptions,10
rsq_top_hs-eco,hold_slack_ns,0.011788
rsq_top_hs-eco,max_delays_ns,10.8889
rsq_top_hs-eco,multicycles,3
rsq_top_hs-eco,period_ns,0.888888
rsq_top_hs-eco,power_mw,383.569
rsq_top_hs-eco,setup_slack_ns,0.02315
rsq_top_hs-eco,synth_cells,8406
rsq_top_hs-eco,timed_endpoints,15878
rsq_top_hs-eco,wire_length_um,704863
