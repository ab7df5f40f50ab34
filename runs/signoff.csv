name,figure,value
canoas_tdl,bench_sample_latency_cycles,8
canoas_tdl,bench_shift_cycles,20
canoas_tdl,cell_area_um2,6813.7
canoas_tdl,core_area_um2,32360.6
canoas_tdl,die_area_um2,33319.4
canoas_tdl,excepted_endpoints,2936
canoas_tdl,exceptions,10
canoas_tdl,hold_slack_ns,0.005115
canoas_tdl,max_delays_ns,10.833
canoas_tdl,period_ns,0.833
canoas_tdl,power_mw,69.6541
canoas_tdl,setup_slack_ns,0.025769
canoas_tdl,synth_cells,42768
canoas_tdl,timed_endpoints,32818
canoas_tdl,wire_length_um,282233
