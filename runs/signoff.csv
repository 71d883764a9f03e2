name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,6848.52
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22383
ltm,exceptions,16
ltm,hold_slack_ns,0.009755
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,45.8757
ltm,setup_slack_ns,0.045284
ltm,synth_cells,37019
ltm,timed_endpoints,48921
ltm,wire_length_um,234723
