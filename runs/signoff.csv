name,figure,value
fxu,bench_binned_per_cycle,8
fxu,bench_binned_randomowner_per_cycle,7.146
fxu,bench_visited_per_cycle,8
fxu,bench_visited_randombank_per_cycle,6.805
fxu,bench_window_end_ns,3655.1
fxu,bench_window_start_ns,2312
fxu,cell_area_um2,22775.2
fxu,core_area_um2,226871
fxu,die_area_um2,231344
fxu,excepted_endpoints,5370
fxu,exceptions,74
fxu,hold_slack_ns,0.006194
fxu,max_delays_ns,5.8
fxu,multicycles,3
fxu,period_ns,0.64
fxu,power_mw,356.249
fxu,setup_slack_ns,0.012048
fxu,synth_cells,91231
fxu,timed_endpoints,125166
fxu,wire_length_um,1.63287e+06
fxu_port,bench_binned_per_cycle,8
fxu_port,bench_binned_randomowner_per_cycle,7.146
fxu_port,bench_visited_per_cycle,8
fxu_port,bench_visited_randombank_per_cycle,6.805
fxu_port,bench_window_end_ns,3655.1
fxu_port,bench_window_start_ns,2312
fxu_port,cell_area_um2,5266.05
fxu_port,core_area_um2,8181.57
fxu_port,die_area_um2,8397.64
fxu_port,excepted_endpoints,246
fxu_port,exceptions,35
fxu_port,hold_slack_ns,0.009734
fxu_port,max_delays_ns,1.24
fxu_port,period_ns,0.64
fxu_port,power_mw,21.5792
fxu_port,setup_slack_ns,0.004716
fxu_port,synth_cells,29577
fxu_port,timed_endpoints,31918
fxu_port,wire_length_um,142983
