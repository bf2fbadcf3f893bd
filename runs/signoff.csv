name,figure,value
sorella_llr,bench_ack_to_release_cycles,6
sorella_llr,bench_cycles,7069
sorella_llr,bench_frames_per_kcycle,125
sorella_llr,bench_nak_to_replay_cycles,7
sorella_llr,bench_oneway_frames_per_kcycle,125
sorella_llr,cell_area_um2,16121.6
sorella_llr,core_area_um2,34264.2
sorella_llr,die_area_um2,35884.1
sorella_llr,hold_slack_ns,0.005596
sorella_llr,period_ns,0.7407
sorella_llr,power_mw,130.539
sorella_llr,setup_slack_ns,0.03686
sorella_llr,synth_cells,76877
sorella_llr,wire_length_um,910711
