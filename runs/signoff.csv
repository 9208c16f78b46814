name,figure,value
ofd,bench_idle_end_ns,40312
ofd,bench_idle_start_ns,36312
ofd,bench_lanes,8
ofd,bench_latency_cycles,16
ofd,bench_load_end_ns,35879
ofd,bench_load_start_ns,220
ofd,bench_step_cycles,2060
ofd,cell_area_um2,7819.63
ofd,core_area_um2,35491
ofd,die_area_um2,37147.5
ofd,excepted_endpoints,280
ofd,exceptions,13
ofd,hold_slack_ns,0.00996
ofd,max_delays_ns,15
ofd,period_ns,1
ofd,power_mw,77.1151
ofd,setup_slack_ns,0.023446
ofd,step_cycles_per_ideal,1.00586
ofd,synth_cells,45697
ofd,timed_endpoints,41160
ofd,wire_length_um,533868
ofd_eco,bench_idle_end_ns,40312
ofd_eco,bench_idle_start_ns,36312
ofd_eco,bench_lanes,8
ofd_eco,bench_latency_cycles,16
ofd_eco,bench_load_end_ns,35879
ofd_eco,bench_load_start_ns,220
ofd_eco,bench_step_cycles,2060
ofd_eco,cell_area_um2,7819.63
ofd_eco,core_area_um2,35491
ofd_eco,die_area_um2,37147.5
ofd_eco,excepted_endpoints,284
ofd_eco,exceptions,13
ofd_eco,hold_slack_ns,0.007763
ofd_eco,max_delays_ns,15
ofd_eco,period_ns,1
ofd_eco,power_mw,77.1176
ofd_eco,setup_slack_ns,0.023446
ofd_eco,step_cycles_per_ideal,1.00586
ofd_eco,synth_cells,45580
ofd_eco,timed_endpoints,41168
ofd_eco,wire_length_um,534346
