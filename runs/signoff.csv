name,figure,value
frogmouth,bench_mbist_cycles,10249
frogmouth,bench_mbist_window_end_ns,336395
frogmouth,bench_mbist_window_start_ns,332070
frogmouth,bench_throughput_mbps,200
frogmouth,cell_area_um2,749928
frogmouth,core_area_um2,4.105e+06
frogmouth,die_area_um2,7.65607e+06
frogmouth,excepted_endpoints,2997
frogmouth,exceptions,30
frogmouth,hold_slack_ns,0.034321
frogmouth,max_delays_ns,30
frogmouth,multicycles,3
frogmouth,period_ns,10
frogmouth,power_mw,92.6312
frogmouth,setup_slack_ns,0.072963
frogmouth,synth_cells,26526
frogmouth,timed_endpoints,110833
frogmouth,wire_length_um,3.58379e+06
frogmouth_eco1,bench_mbist_cycles,10249
frogmouth_eco1,bench_mbist_window_end_ns,336395
frogmouth_eco1,bench_mbist_window_start_ns,332070
frogmouth_eco1,bench_throughput_mbps,200
frogmouth_eco1,cell_area_um2,798035
frogmouth_eco1,core_area_um2,4.105e+06
frogmouth_eco1,die_area_um2,7.65607e+06
frogmouth_eco1,excepted_endpoints,3303
frogmouth_eco1,exceptions,29
frogmouth_eco1,hold_slack_ns,0.035134
frogmouth_eco1,max_delays_ns,30
frogmouth_eco1,multicycles,3
frogmouth_eco1,period_ns,10
frogmouth_eco1,power_mw,126.135
frogmouth_eco1,setup_slack_ns,0.078188
frogmouth_eco1,synth_cells,42114
frogmouth_eco1,timed_endpoints,102178
frogmouth_eco1,wire_length_um,3.86965e+06
