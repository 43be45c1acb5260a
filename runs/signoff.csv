name,figure,value
vse,bench_beats_per_kcycle,999
vse,bench_long_insert_wait_cycles,64
vse,bench_new_after_hit_wait_cycles,169
vse,bench_probe_wait_cycles,41
vse,bench_wide_batch_end_wait_cycles,0
vse,bench_wide_batch_ends,0
vse,bench_wide_beats_per_kcycle,565
vse,bench_wide_dictionary_wait_cycles,3223
vse,cell_area_um2,17090.1
vse,core_area_um2,63382.2
vse,die_area_um2,65621.7
vse,excepted_endpoints,342
vse,exceptions,14
vse,hold_slack_ns,0.002788
vse,max_delays_ns,11
vse,period_ns,1
vse,power_mw,193.939
vse,setup_slack_ns,0.00778
vse,synth_cells,101823
vse,timed_endpoints,83914
vse,wire_length_um,1.04345e+06
vse_b,bench_beats_per_kcycle,999
vse_b,bench_long_insert_wait_cycles,64
vse_b,bench_new_after_hit_wait_cycles,169
vse_b,bench_probe_wait_cycles,41
vse_b,bench_wide_batch_end_wait_cycles,27217
vse_b,bench_wide_batch_ends,1
vse_b,bench_wide_beats_per_kcycle,113
vse_b,bench_wide_dictionary_wait_cycles,3401
vse_b,cell_area_um2,17096.7
vse_b,core_area_um2,63382.2
vse_b,die_area_um2,65621.7
vse_b,excepted_endpoints,342
vse_b,exceptions,14
vse_b,hold_slack_ns,0.002187
vse_b,max_delays_ns,11
vse_b,period_ns,1
vse_b,power_mw,193.979
vse_b,setup_slack_ns,0.006858
vse_b,synth_cells,101630
vse_b,timed_endpoints,83962
vse_b,wire_length_um,1.04893e+06
