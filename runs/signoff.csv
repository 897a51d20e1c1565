name,figure,value
vsr_despreader,bench_idle_end_ns,62956
vsr_despreader,bench_idle_start_ns,12959
vsr_despreader,bench_sf256_symbol_cycles,128
vsr_despreader,bench_workload_end_ns,356358
vsr_despreader,bench_workload_start_ns,351007
vsr_despreader,cell_area_um2,817574
vsr_despreader,core_area_um2,1.40052e+06
vsr_despreader,die_area_um2,1.45161e+06
vsr_despreader,excepted_endpoints,42
vsr_despreader,exceptions,14
vsr_despreader,hold_slack_ns,0.151056
vsr_despreader,max_delays_ns,8.333
vsr_despreader,period_ns,8.333
vsr_despreader,power_mw,6.78207
vsr_despreader,setup_slack_ns,0.613931
vsr_despreader,synth_cells,44156
vsr_despreader,timed_endpoints,26758
vsr_despreader,wire_length_um,2.42795e+06
vsr_top,bench_idle_end_ns,62956
vsr_top,bench_idle_start_ns,12959
vsr_top,bench_sf256_symbol_cycles,128
vsr_top,bench_workload_end_ns,356358
vsr_top,bench_workload_start_ns,351007
vsr_top,cell_area_um2,1.0734e+06
vsr_top,core_area_um2,1.02427e+07
vsr_top,die_area_um2,1.03916e+07
vsr_top,excepted_endpoints,226
vsr_top,exceptions,22
vsr_top,hold_slack_ns,0.095283
vsr_top,max_delays_ns,50.885
vsr_top,period_ns,8.333
vsr_top,power_mw,64.2656
vsr_top,setup_slack_ns,0.043634
vsr_top,synth_cells,44114
vsr_top,timed_endpoints,41776
vsr_top,wire_length_um,7.12262e+06
