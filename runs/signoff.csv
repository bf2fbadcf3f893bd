name,figure,value
sorella_llr,bench_ack_to_release_cycles,6
sorella_llr,bench_cycles,7184
sorella_llr,bench_frames_per_kcycle,125
sorella_llr,bench_nak_to_replay_cycles,7
sorella_llr,bench_oneway_frames_per_kcycle,125
sorella_llr,cell_area_um2,15600.7
sorella_llr,core_area_um2,34264.2
sorella_llr,die_area_um2,35884.1
sorella_llr,excepted_endpoints,142
sorella_llr,exceptions,12
sorella_llr,hold_slack_ns,0.001638
sorella_llr,max_delays_ns,2.7142
sorella_llr,period_ns,0.7142
sorella_llr,power_mw,130.498
sorella_llr,setup_slack_ns,0.007113
sorella_llr,synth_cells,78800
sorella_llr,timed_endpoints,93310
sorella_llr,wire_length_um,922417
sorella_llr_eco,bench_ack_to_release_cycles,6
sorella_llr_eco,bench_cycles,7069
sorella_llr_eco,bench_frames_per_kcycle,125
sorella_llr_eco,bench_nak_to_replay_cycles,7
sorella_llr_eco,bench_oneway_frames_per_kcycle,125
sorella_llr_eco,cell_area_um2,15994.7
sorella_llr_eco,core_area_um2,34264.2
sorella_llr_eco,die_area_um2,35884.1
sorella_llr_eco,excepted_endpoints,142
sorella_llr_eco,exceptions,12
sorella_llr_eco,hold_slack_ns,0.006429
sorella_llr_eco,max_delays_ns,2.74
sorella_llr_eco,period_ns,0.7407
sorella_llr_eco,power_mw,130.602
sorella_llr_eco,setup_slack_ns,0.037831
sorella_llr_eco,synth_cells,76692
sorella_llr_eco,timed_endpoints,92990
sorella_llr_eco,wire_length_um,923134
