name,figure,value
txm,bench_latency_cycles,10
txm,bench_samples_per_cycle,96
txm,cell_area_um2,4005.45
txm,core_area_um2,146671
txm,die_area_um2,146788
txm,excepted_endpoints,0
txm,exceptions,2
txm,hold_slack_ns,0.004646
txm,period_ns,1
txm,power_mw,225.741
txm,setup_slack_ns,0.011911
txm,synth_cells,13908
txm,timed_endpoints,32494
txm,wire_length_um,741169
txm_tile,cell_area_um2,3523.62
txm_tile,core_area_um2,5581.22
txm_tile,die_area_um2,5748.02
txm_tile,excepted_endpoints,0
txm_tile,exceptions,1
txm_tile,hold_slack_ns,0.006489
txm_tile,period_ns,1
txm_tile,power_mw,10.7628
txm_tile,setup_slack_ns,0.005301
txm_tile,synth_cells,24833
txm_tile,timed_endpoints,8630
txm_tile,wire_length_um,127519
