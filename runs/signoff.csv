name,figure,value
canoas_tdl,bench_sample_latency_cycles,8
canoas_tdl,bench_shift_cycles,20
canoas_tdl,cell_area_um2,6874.79
canoas_tdl,core_area_um2,32360.6
canoas_tdl,die_area_um2,33319.4
canoas_tdl,excepted_endpoints,2936
canoas_tdl,exceptions,10
canoas_tdl,hold_slack_ns,0.004019
canoas_tdl,max_delays_ns,10.833
canoas_tdl,period_ns,0.833
canoas_tdl,power_mw,69.7691
canoas_tdl,setup_slack_ns,0.032064
canoas_tdl,synth_cells,42769
canoas_tdl,timed_endpoints,32900
canoas_tdl,wire_length_um,276943
canoas_tdl-941,bench_sample_latency_cycles,8
canoas_tdl-941,bench_shift_cycles,20
canoas_tdl-941,cell_area_um2,6773.18
canoas_tdl-941,core_area_um2,32360.6
canoas_tdl-941,die_area_um2,33319.4
canoas_tdl-941,excepted_endpoints,2936
canoas_tdl-941,exceptions,10
canoas_tdl-941,hold_slack_ns,0.004211
canoas_tdl-941,max_delays_ns,10.941
canoas_tdl-941,period_ns,0.941
canoas_tdl-941,power_mw,65.1885
canoas_tdl-941,setup_slack_ns,0.136294
canoas_tdl-941,synth_cells,42768
canoas_tdl-941,timed_endpoints,32818
canoas_tdl-941,wire_length_um,276700
canoas_tdl_eco,bench_sample_latency_cycles,8
canoas_tdl_eco,bench_shift_cycles,20
canoas_tdl_eco,cell_area_um2,6812.32
canoas_tdl_eco,core_area_um2,32360.6
canoas_tdl_eco,die_area_um2,33319.4
canoas_tdl_eco,excepted_endpoints,2936
canoas_tdl_eco,exceptions,10
canoas_tdl_eco,hold_slack_ns,0.004358
canoas_tdl_eco,max_delays_ns,10.833
canoas_tdl_eco,period_ns,0.833
canoas_tdl_eco,power_mw,69.617
canoas_tdl_eco,setup_slack_ns,0.030414
canoas_tdl_eco,synth_cells,42678
canoas_tdl_eco,timed_endpoints,32896
canoas_tdl_eco,wire_length_um,283737
