name,figure,value
halley_dec,bench_ancilla_latency_cycles,7
halley_dec,bench_cycles,44274
halley_dec,bench_round_update_cycles,483
halley_dec,bench_window_cycles,606
halley_dec,bench_window_overruns,7
halley_dec,bench_window_wait_cycles,648
halley_dec,cell_area_um2,15973
halley_dec,core_area_um2,35610.2
halley_dec,die_area_um2,37294.5
halley_dec,excepted_endpoints,348
halley_dec,exceptions,14
halley_dec,hold_slack_ns,0.013101
halley_dec,max_delays_ns,1
halley_dec,period_ns,1
halley_dec,power_mw,67.9555
halley_dec,setup_slack_ns,0.030155
halley_dec,synth_cells,83423
halley_dec,timed_endpoints,82654
halley_dec,wire_length_um,992871
halley_dec-leakage,bench_ancilla_latency_cycles,7
halley_dec-leakage,bench_cycles,44274
halley_dec-leakage,bench_round_update_cycles,483
halley_dec-leakage,bench_window_cycles,606
halley_dec-leakage,bench_window_overruns,7
halley_dec-leakage,bench_window_wait_cycles,648
halley_dec-leakage,cell_area_um2,15973
halley_dec-leakage,core_area_um2,35610.2
halley_dec-leakage,die_area_um2,37294.5
halley_dec-leakage,excepted_endpoints,348
halley_dec-leakage,exceptions,14
halley_dec-leakage,hold_slack_ns,0.013101
halley_dec-leakage,max_delays_ns,1
halley_dec-leakage,period_ns,1
halley_dec-leakage,power_mw,67.8693
halley_dec-leakage,recovered_leakage_mw,1.06856
halley_dec-leakage,setup_slack_ns,0.006571
halley_dec-leakage,synth_cells,83423
halley_dec-leakage,timed_endpoints,82654
halley_dec-leakage,wire_length_um,992871
