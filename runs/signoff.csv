name,figure,value
agu,bench_cycles,81923
agu,bench_keyrate_scores_per_kcycle,8000
agu,bench_scores_per_kcycle,8000
agu,bench_steady_end_ns,75347
agu,bench_steady_start_ns,15477
agu,cell_area_um2,10852.8
agu,core_area_um2,118443
agu,die_area_um2,119216
agu,excepted_endpoints,120
agu,exceptions,9
agu,hold_slack_ns,0.005445
agu,max_delays_ns,9.743
agu,period_ns,0.943
agu,power_mw,186.077
agu,setup_slack_ns,0.008299
agu,synth_cells,51199
agu,timed_endpoints,83451
agu,wire_length_um,743022
agu_tile,bench_cycles,81923
agu_tile,bench_keyrate_scores_per_kcycle,8000
agu_tile,bench_scores_per_kcycle,8000
agu_tile,bench_steady_end_ns,75347
agu_tile,bench_steady_start_ns,15477
agu_tile,cell_area_um2,4760.5
agu_tile,core_area_um2,8453.1
agu_tile,die_area_um2,8653
agu_tile,excepted_endpoints,0
agu_tile,exceptions,1
agu_tile,hold_slack_ns,0.011702
agu_tile,period_ns,0.943
agu_tile,power_mw,11.696
agu_tile,setup_slack_ns,0.015134
agu_tile,synth_cells,27356
agu_tile,timed_endpoints,25159
agu_tile,wire_length_um,147940
