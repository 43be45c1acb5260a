name,figure,value
vse,bench_beats_per_kcycle,999
vse,cell_area_um2,17573.9
vse,core_area_um2,63382.2
vse,die_area_um2,65621.7
vse,excepted_endpoints,342
vse,exceptions,14
vse,hold_slack_ns,-0.057277
vse,max_delays_ns,11
vse,period_ns,1
vse,power_mw,195.198
vse,setup_slack_ns,-0.027373
vse,synth_cells,102760
vse,timed_endpoints,84110
vse,wire_length_um,989254
