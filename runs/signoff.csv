name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,6979.11
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22415
ltm,exceptions,16
ltm,hold_slack_ns,0.003573
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,23.0726
ltm,setup_slack_ns,0.133921
ltm,synth_cells,38601
ltm,timed_endpoints,48965
ltm,wire_length_um,237832
ltm_1250,bench_latency_cycles,8
ltm_1250,bench_pixels_per_cycle,1
ltm_1250,bench_solver_cycles,22110
ltm_1250,cell_area_um2,6979.11
ltm_1250,core_area_um2,22314.3
ltm_1250,die_area_um2,23650
ltm_1250,excepted_endpoints,22415
ltm_1250,exceptions,16
ltm_1250,hold_slack_ns,0.003573
ltm_1250,latency_spread,0
ltm_1250,max_delays_ns,15.8
ltm_1250,period_ns,0.8
ltm_1250,power_mw,23.9671
ltm_1250,setup_slack_ns,0.044921
ltm_1250,synth_cells,38601
ltm_1250,timed_endpoints,48965
ltm_1250,wire_length_um,237832
