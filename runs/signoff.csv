name,figure,value
ltm,bench_latency_cycles,8
ltm,bench_pixels_per_cycle,1
ltm,bench_solver_cycles,22110
ltm,cell_area_um2,6850.81
ltm,core_area_um2,22314.3
ltm,die_area_um2,23650
ltm,excepted_endpoints,22419
ltm,exceptions,16
ltm,hold_slack_ns,0.004967
ltm,latency_spread,0
ltm,max_delays_ns,15.889
ltm,period_ns,0.889
ltm,power_mw,22.9688
ltm,setup_slack_ns,0.132083
ltm,synth_cells,38606
ltm,timed_endpoints,48975
ltm,wire_length_um,232707
ltm_1250,bench_latency_cycles,8
ltm_1250,bench_pixels_per_cycle,1
ltm_1250,bench_solver_cycles,22110
ltm_1250,cell_area_um2,6850.81
ltm_1250,core_area_um2,22314.3
ltm_1250,die_area_um2,23650
ltm_1250,excepted_endpoints,22419
ltm_1250,exceptions,16
ltm_1250,hold_slack_ns,0.004967
ltm_1250,latency_spread,0
ltm_1250,max_delays_ns,15.8
ltm_1250,period_ns,0.8
ltm_1250,power_mw,23.855
ltm_1250,setup_slack_ns,0.043083
ltm_1250,synth_cells,38606
ltm_1250,timed_endpoints,48975
ltm_1250,wire_length_um,232707
ltm_compact,bench_latency_cycles,8
ltm_compact,bench_pixels_per_cycle,1
ltm_compact,bench_solver_cycles,22110
ltm_compact,cell_area_um2,6720.81
ltm_compact,core_area_um2,18202.8
ltm_compact,die_area_um2,19411.2
ltm_compact,excepted_endpoints,22419
ltm_compact,exceptions,16
ltm_compact,hold_slack_ns,0.00535
ltm_compact,latency_spread,0
ltm_compact,max_delays_ns,15.889
ltm_compact,period_ns,0.889
ltm_compact,power_mw,22.699
ltm_compact,setup_slack_ns,0.052754
ltm_compact,synth_cells,37033
ltm_compact,timed_endpoints,48975
ltm_compact,wire_length_um,203001
ltm_wide,bench_latency_cycles,8
ltm_wide,bench_pixels_per_cycle,1
ltm_wide,bench_solver_cycles,22110
ltm_wide,cell_area_um2,6849.58
ltm_wide,core_area_um2,22314.3
ltm_wide,die_area_um2,23650
ltm_wide,excepted_endpoints,22417
ltm_wide,exceptions,16
ltm_wide,hold_slack_ns,0.00674
ltm_wide,latency_spread,0
ltm_wide,max_delays_ns,15.889
ltm_wide,period_ns,0.889
ltm_wide,power_mw,22.8978
ltm_wide,setup_slack_ns,0.067971
ltm_wide,synth_cells,37678
ltm_wide,timed_endpoints,48952
ltm_wide,wire_length_um,219601
