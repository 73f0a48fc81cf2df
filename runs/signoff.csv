name,figure,value
hcu_lane,bench_interval_cycles,12
hcu_lane,bench_latency_cycles,37
hcu_lane,cell_area_um2,730372
hcu_lane,core_area_um2,1.18582e+06
hcu_lane,die_area_um2,1.23452e+06
hcu_lane,excepted_endpoints,668
hcu_lane,exceptions,14
hcu_lane,hold_slack_ns,0.029567
hcu_lane,max_delays_ns,10
hcu_lane,period_ns,10
hcu_lane,power_mw,31.6268
hcu_lane,setup_slack_ns,-2.87526
hcu_lane,synth_cells,37835
hcu_lane,timed_endpoints,20779
hcu_lane,wire_length_um,2.38454e+06
