name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,6827.81
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22399
ltm,exceptions,16
ltm,hold_slack_ns,0.002321
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,23.0742
ltm,setup_slack_ns,0.032823
ltm,synth_cells,37127
ltm,timed_endpoints,48945
ltm,wire_length_um,236191
