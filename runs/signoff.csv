name,figure,value
canoas_tdl,bench_sample_latency_cycles,8
canoas_tdl,bench_shift_cycles,20
canoas_tdl,cell_area_um2,6604.27
canoas_tdl,core_area_um2,32360.6
canoas_tdl,die_area_um2,33319.4
canoas_tdl,excepted_endpoints,2936
canoas_tdl,exceptions,10
canoas_tdl,hold_slack_ns,0.004306
canoas_tdl,max_delays_ns,10.941
canoas_tdl,period_ns,0.941
canoas_tdl,power_mw,64.945
canoas_tdl,setup_slack_ns,0.032585
canoas_tdl,synth_cells,42586
canoas_tdl,timed_endpoints,32818
canoas_tdl,wire_length_um,265211
