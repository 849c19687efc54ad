name,figure,value
agu_tile,bench_cycles,81923
agu_tile,bench_keyrate_scores_per_kcycle,8000
agu_tile,bench_scores_per_kcycle,8000
agu_tile,bench_steady_end_ns,75347
agu_tile,bench_steady_start_ns,15477
agu_tile,cell_area_um2,4624.41
agu_tile,core_area_um2,8453.06
agu_tile,die_area_um2,8652.98
agu_tile,excepted_endpoints,0
agu_tile,exceptions,1
agu_tile,hold_slack_ns,0.005793
agu_tile,period_ns,0.943
agu_tile,power_mw,11.5792
agu_tile,setup_slack_ns,0.010234
agu_tile,synth_cells,27356
agu_tile,timed_endpoints,25159
agu_tile,wire_length_um,149070
