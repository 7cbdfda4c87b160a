name,figure,value
stubcomp,bench_frame_latency_cycles,11
stubcomp,bench_stubs_per_crossing,24
stubcomp,cell_area_um2,724728
stubcomp,core_area_um2,2.75888e+06
stubcomp,die_area_um2,2.83413e+06
stubcomp,excepted_endpoints,186
stubcomp,exceptions,10
stubcomp,hold_slack_ns,0.054845
stubcomp,max_delays_ns,12
stubcomp,period_ns,8.333
stubcomp,power_mw,22.8655
stubcomp,setup_slack_ns,1.00756
stubcomp,synth_cells,37221
stubcomp,timed_endpoints,25523
stubcomp,wire_length_um,2.62111e+06
stubcomp_compact,bench_frame_latency_cycles,11
stubcomp_compact,bench_stubs_per_crossing,24
stubcomp_compact,cell_area_um2,720315
stubcomp_compact,core_area_um2,1.8252e+06
stubcomp_compact,die_area_um2,2.29566e+06
stubcomp_compact,excepted_endpoints,186
stubcomp_compact,exceptions,10
stubcomp_compact,hold_slack_ns,0.04776
stubcomp_compact,max_delays_ns,12
stubcomp_compact,period_ns,8.333
stubcomp_compact,power_mw,22.925
stubcomp_compact,setup_slack_ns,0.190783
stubcomp_compact,synth_cells,37113
stubcomp_compact,timed_endpoints,25523
stubcomp_compact,wire_length_um,2.57189e+06
stubcomp_eco,bench_frame_latency_cycles,11
stubcomp_eco,bench_stubs_per_crossing,24
stubcomp_eco,cell_area_um2,726448
stubcomp_eco,core_area_um2,2.75888e+06
stubcomp_eco,die_area_um2,2.83413e+06
stubcomp_eco,excepted_endpoints,186
stubcomp_eco,exceptions,10
stubcomp_eco,hold_slack_ns,0.057328
stubcomp_eco,max_delays_ns,12
stubcomp_eco,period_ns,8.333
stubcomp_eco,power_mw,23.0726
stubcomp_eco,setup_slack_ns,0.629504
stubcomp_eco,synth_cells,37221
stubcomp_eco,timed_endpoints,25523
stubcomp_eco,wire_length_um,2.62545e+06
stubcomp_fine,bench_frame_latency_cycles,11
stubcomp_fine,bench_stubs_per_crossing,24
stubcomp_fine,cell_area_um2,723528
stubcomp_fine,core_area_um2,2.75888e+06
stubcomp_fine,die_area_um2,2.83413e+06
stubcomp_fine,excepted_endpoints,186
stubcomp_fine,exceptions,10
stubcomp_fine,hold_slack_ns,0.049944
stubcomp_fine,max_delays_ns,12
stubcomp_fine,period_ns,8.333
stubcomp_fine,power_mw,19.8275
stubcomp_fine,setup_slack_ns,0.670273
stubcomp_fine,synth_cells,37453
stubcomp_fine,timed_endpoints,25577
stubcomp_fine,wire_length_um,2.71828e+06
stubcomp_metal,bench_frame_latency_cycles,11
stubcomp_metal,bench_stubs_per_crossing,24
stubcomp_metal,cell_area_um2,724468
stubcomp_metal,core_area_um2,2.75888e+06
stubcomp_metal,die_area_um2,2.83413e+06
stubcomp_metal,excepted_endpoints,186
stubcomp_metal,exceptions,10
stubcomp_metal,hold_slack_ns,0.063379
stubcomp_metal,max_delays_ns,12
stubcomp_metal,period_ns,8.333
stubcomp_metal,power_mw,23.0008
stubcomp_metal,setup_slack_ns,0.800883
stubcomp_metal,synth_cells,37113
stubcomp_metal,timed_endpoints,25523
stubcomp_metal,wire_length_um,2.63046e+06
