name,figure,value
lander_pucch,bench_latency_cycles,952
lander_pucch,bench_sweep_cycles,896
lander_pucch,cell_area_um2,11820.6
lander_pucch,core_area_um2,29367.2
lander_pucch,die_area_um2,30956.1
lander_pucch,excepted_endpoints,4246
lander_pucch,exceptions,10
lander_pucch,hold_slack_ns,0.006699
lander_pucch,max_delays_ns,1
lander_pucch,period_ns,1
lander_pucch,power_mw,56.6846
lander_pucch,setup_slack_ns,0.040604
lander_pucch,synth_cells,63561
lander_pucch,timed_endpoints,57415
lander_pucch,wire_length_um,434349
