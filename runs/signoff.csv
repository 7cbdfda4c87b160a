name,figure,value
stubcomp,bench_frame_latency_cycles,11
stubcomp,bench_stubs_per_crossing,24
stubcomp,cell_area_um2,717993
stubcomp,core_area_um2,2.75888e+06
stubcomp,die_area_um2,2.83413e+06
stubcomp,excepted_endpoints,186
stubcomp,exceptions,10
stubcomp,hold_slack_ns,0.046701
stubcomp,max_delays_ns,12
stubcomp,period_ns,8.333
stubcomp,power_mw,23.2454
stubcomp,setup_slack_ns,0.943301
stubcomp,synth_cells,37149
stubcomp,timed_endpoints,25511
stubcomp,wire_length_um,2.56091e+06
stubcomp_eco,bench_frame_latency_cycles,11
stubcomp_eco,bench_stubs_per_crossing,24
stubcomp_eco,cell_area_um2,719733
stubcomp_eco,core_area_um2,2.75888e+06
stubcomp_eco,die_area_um2,2.83413e+06
stubcomp_eco,excepted_endpoints,186
stubcomp_eco,exceptions,10
stubcomp_eco,hold_slack_ns,0.05001
stubcomp_eco,max_delays_ns,12
stubcomp_eco,period_ns,8.333
stubcomp_eco,power_mw,23.4579
stubcomp_eco,setup_slack_ns,0.631594
stubcomp_eco,synth_cells,37149
stubcomp_eco,timed_endpoints,25511
stubcomp_eco,wire_length_um,2.56418e+06
