name,figure,value
lander_pucch,bench_latency_cycles,952
lander_pucch,bench_sweep_cycles,896
lander_pucch,cell_area_um2,11788.7
lander_pucch,core_area_um2,29367.2
lander_pucch,die_area_um2,30956.1
lander_pucch,excepted_endpoints,4246
lander_pucch,exceptions,10
lander_pucch,hold_slack_ns,0.007013
lander_pucch,max_delays_ns,1
lander_pucch,period_ns,1
lander_pucch,power_mw,56.4722
lander_pucch,setup_slack_ns,0.0454
lander_pucch,synth_cells,63662
lander_pucch,timed_endpoints,57415
lander_pucch,wire_length_um,437418
lander_pucch_eco,bench_latency_cycles,952
lander_pucch_eco,bench_sweep_cycles,896
lander_pucch_eco,cell_area_um2,11816.1
lander_pucch_eco,core_area_um2,29367.2
lander_pucch_eco,die_area_um2,30956.1
lander_pucch_eco,eco_cells,203
lander_pucch_eco,excepted_endpoints,4268
lander_pucch_eco,exceptions,10
lander_pucch_eco,hold_slack_ns,0.007044
lander_pucch_eco,max_delays_ns,1
lander_pucch_eco,period_ns,1
lander_pucch_eco,power_mw,56.51
lander_pucch_eco,setup_slack_ns,0.045338
lander_pucch_eco,synth_cells,63911
lander_pucch_eco,timed_endpoints,57536
lander_pucch_eco,wire_length_um,440491
