name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,6877.28
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22415
ltm,exceptions,16
ltm,hold_slack_ns,0.005341
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,22.9332
ltm,setup_slack_ns,0.118977
ltm,synth_cells,37977
ltm,timed_endpoints,48965
ltm,wire_length_um,233391
ltm_1250,bench_latency_cycles,8
ltm_1250,bench_pixels_per_cycle,1
ltm_1250,bench_solver_cycles,22110
ltm_1250,cell_area_um2,6877.28
ltm_1250,core_area_um2,22314.3
ltm_1250,die_area_um2,23650
ltm_1250,excepted_endpoints,22415
ltm_1250,exceptions,16
ltm_1250,hold_slack_ns,0.005341
ltm_1250,latency_spread,0
ltm_1250,max_delays_ns,15.8
ltm_1250,period_ns,0.8
ltm_1250,power_mw,23.8153
ltm_1250,setup_slack_ns,0.029977
ltm_1250,synth_cells,37977
ltm_1250,timed_endpoints,48965
ltm_1250,wire_length_um,233391
ltm_compact,bench_latency_cycles,8
ltm_compact,bench_pixels_per_cycle,1
ltm_compact,bench_solver_cycles,22110
ltm_compact,cell_area_um2,6785.84
ltm_compact,core_area_um2,18202.8
ltm_compact,die_area_um2,19411.2
ltm_compact,excepted_endpoints,22415
ltm_compact,exceptions,16
ltm_compact,hold_slack_ns,0.008184
ltm_compact,latency_spread,0
ltm_compact,max_delays_ns,15.889
ltm_compact,period_ns,0.889
ltm_compact,power_mw,22.8274
ltm_compact,setup_slack_ns,0.025878
ltm_compact,synth_cells,37084
ltm_compact,timed_endpoints,48965
ltm_compact,wire_length_um,201130
ltm_wide,bench_latency_cycles,8
ltm_wide,bench_pixels_per_cycle,1
ltm_wide,bench_solver_cycles,22110
ltm_wide,cell_area_um2,6764.01
ltm_wide,core_area_um2,22314.3
ltm_wide,die_area_um2,23650
ltm_wide,excepted_endpoints,22413
ltm_wide,exceptions,16
ltm_wide,hold_slack_ns,0.007731
ltm_wide,latency_spread,0
ltm_wide,max_delays_ns,15.889
ltm_wide,period_ns,0.889
ltm_wide,power_mw,22.6603
ltm_wide,setup_slack_ns,0.036094
ltm_wide,synth_cells,37099
ltm_wide,timed_endpoints,48942
ltm_wide,wire_length_um,216853
