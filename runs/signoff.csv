name,figure,value
dinant_hcu,bench_issue_interval_cycles,1
dinant_hcu,bench_one_bank_issue_interval_cycles,1.38
dinant_hcu,bench_one_bank_particle_interval_cycles,2.965
dinant_hcu,bench_particle_interval_cycles,2.994
dinant_hcu,cell_area_um2,440413
dinant_hcu,core_area_um2,1.489e+07
dinant_hcu,die_area_um2,1.50766e+07
dinant_hcu,excepted_endpoints,1560
dinant_hcu,exceptions,14
dinant_hcu,hold_slack_ns,0.081592
dinant_hcu,max_delays_ns,10
dinant_hcu,period_ns,10
dinant_hcu,power_mw,120.395
dinant_hcu,setup_slack_ns,0.367809
dinant_hcu,synth_cells,17472
dinant_hcu,timed_endpoints,19507
dinant_hcu,top_cell_area_um2,440413
dinant_hcu,top_power_mw,120.395
dinant_hcu,wire_length_um,2.63351e+06
hcu_lane,bench_interval_cycles,12
hcu_lane,bench_latency_cycles,37
hcu_lane,cell_area_um2,662869
hcu_lane,core_area_um2,1.06741e+06
hcu_lane,die_area_um2,1.11405e+06
hcu_lane,excepted_endpoints,668
hcu_lane,exceptions,14
hcu_lane,hold_slack_ns,0.056032
hcu_lane,max_delays_ns,17.5
hcu_lane,period_ns,10
hcu_lane,power_mw,26.2627
hcu_lane,setup_slack_ns,0.170792
hcu_lane,synth_cells,37537
hcu_lane,timed_endpoints,21035
hcu_lane,wire_length_um,2.16784e+06
