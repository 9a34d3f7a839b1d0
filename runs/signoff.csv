name,figure,value
campion_mwpm,bench_latency_cycles,50
campion_mwpm,bench_problem_interval_cycles,9.03
campion_mwpm,cell_area_um2,14099.9
campion_mwpm,core_area_um2,54419.6
campion_mwpm,die_area_um2,56453.8
campion_mwpm,excepted_endpoints,3694
campion_mwpm,exceptions,9
campion_mwpm,hold_slack_ns,0.000584
campion_mwpm,max_delays_ns,12
campion_mwpm,period_ns,1
campion_mwpm,power_mw,81.5307
campion_mwpm,setup_slack_ns,0.016721
campion_mwpm,synth_cells,88862
campion_mwpm,timed_endpoints,44264
campion_mwpm,wire_length_um,937478
