name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,7099.21
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22327
ltm,exceptions,16
ltm,hold_slack_ns,0.00557
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,46.1444
ltm,setup_slack_ns,0.033567
ltm,synth_cells,37099
ltm,timed_endpoints,48795
ltm,wire_length_um,243390
