name,figure,value
campion_mwpm,bench_decode_cycles,3641
campion_mwpm,bench_decode_end_ns,40388.5
campion_mwpm,bench_decode_half_ns,38568
campion_mwpm,bench_decode_start_ns,36747.5
campion_mwpm,bench_latency_cycles,50
campion_mwpm,bench_problem_interval_cycles,9.03
campion_mwpm,cell_area_um2,14133.3
campion_mwpm,core_area_um2,54419.6
campion_mwpm,die_area_um2,56453.8
campion_mwpm,excepted_endpoints,3694
campion_mwpm,exceptions,9
campion_mwpm,hold_slack_ns,0.006869
campion_mwpm,max_delays_ns,12
campion_mwpm,period_ns,1
campion_mwpm,power_mw,89.3658
campion_mwpm,setup_slack_ns,0.012969
campion_mwpm,synth_cells,88862
campion_mwpm,timed_endpoints,44264
campion_mwpm,wire_length_um,936345
campion_mwpm_eco,bench_decode_cycles,3641
campion_mwpm_eco,bench_decode_end_ns,40388.5
campion_mwpm_eco,bench_decode_half_ns,38568
campion_mwpm_eco,bench_decode_start_ns,36747.5
campion_mwpm_eco,bench_latency_cycles,50
campion_mwpm_eco,bench_problem_interval_cycles,9.03
campion_mwpm_eco,cell_area_um2,14133.3
campion_mwpm_eco,core_area_um2,54419.6
campion_mwpm_eco,die_area_um2,56453.8
campion_mwpm_eco,excepted_endpoints,3694
campion_mwpm_eco,exceptions,9
campion_mwpm_eco,hold_slack_ns,0.006212
campion_mwpm_eco,max_delays_ns,12
campion_mwpm_eco,period_ns,1
campion_mwpm_eco,power_mw,89.5616
campion_mwpm_eco,setup_slack_ns,0.008173
campion_mwpm_eco,synth_cells,88862
campion_mwpm_eco,timed_endpoints,44264
campion_mwpm_eco,wire_length_um,936345
