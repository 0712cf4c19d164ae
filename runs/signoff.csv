name,figure,value
lander_pucch,bench_latency_cycles,952
lander_pucch,bench_sweep_cycles,896
lander_pucch,cell_area_um2,12259.2
lander_pucch,core_area_um2,29367.2
lander_pucch,die_area_um2,30956.1
lander_pucch,excepted_endpoints,6366
lander_pucch,exceptions,13
lander_pucch,hold_slack_ns,0.008817
lander_pucch,max_delays_ns,1
lander_pucch,mend_cells,0
lander_pucch,period_ns,1
lander_pucch,power_mw,56.6442
lander_pucch,setup_slack_ns,0.078455
lander_pucch,synth_cells,65025
lander_pucch,timed_endpoints,57415
lander_pucch,wire_length_um,437682
lander_pucch_1100,bench_latency_cycles,952
lander_pucch_1100,bench_sweep_cycles,896
lander_pucch_1100,cell_area_um2,12259.2
lander_pucch_1100,core_area_um2,29367.2
lander_pucch_1100,die_area_um2,30956.1
lander_pucch_1100,excepted_endpoints,6366
lander_pucch_1100,exceptions,13
lander_pucch_1100,hold_slack_ns,0.008817
lander_pucch_1100,max_delays_ns,0.909
lander_pucch_1100,mend_cells,0
lander_pucch_1100,period_ns,0.909
lander_pucch_1100,power_mw,60.1843
lander_pucch_1100,setup_slack_ns,0.029021
lander_pucch_1100,synth_cells,65025
lander_pucch_1100,timed_endpoints,57415
lander_pucch_1100,wire_length_um,437682
lander_pucch_compact,bench_latency_cycles,952
lander_pucch_compact,bench_sweep_cycles,896
lander_pucch_compact,cell_area_um2,12328
lander_pucch_compact,core_area_um2,26375.5
lander_pucch_compact,die_area_um2,27857.8
lander_pucch_compact,excepted_endpoints,6366
lander_pucch_compact,exceptions,13
lander_pucch_compact,hold_slack_ns,0.011097
lander_pucch_compact,max_delays_ns,1
lander_pucch_compact,mend_cells,0
lander_pucch_compact,period_ns,1
lander_pucch_compact,power_mw,57.067
lander_pucch_compact,setup_slack_ns,0.074592
lander_pucch_compact,synth_cells,65533
lander_pucch_compact,timed_endpoints,57662
lander_pucch_compact,wire_length_um,428558
lander_pucch_compact_1100,bench_latency_cycles,952
lander_pucch_compact_1100,bench_sweep_cycles,896
lander_pucch_compact_1100,cell_area_um2,12328
lander_pucch_compact_1100,core_area_um2,26375.5
lander_pucch_compact_1100,die_area_um2,27857.8
lander_pucch_compact_1100,excepted_endpoints,6366
lander_pucch_compact_1100,exceptions,13
lander_pucch_compact_1100,hold_slack_ns,0.011097
lander_pucch_compact_1100,max_delays_ns,0.909
lander_pucch_compact_1100,mend_cells,0
lander_pucch_compact_1100,period_ns,0.909
lander_pucch_compact_1100,power_mw,60.6433
lander_pucch_compact_1100,setup_slack_ns,0.025156
lander_pucch_compact_1100,synth_cells,65533
lander_pucch_compact_1100,timed_endpoints,57662
lander_pucch_compact_1100,wire_length_um,428558
lander_pucch_compact_eco,bench_latency_cycles,952
lander_pucch_compact_eco,bench_sweep_cycles,896
lander_pucch_compact_eco,cell_area_um2,12355.2
lander_pucch_compact_eco,core_area_um2,26375.5
lander_pucch_compact_eco,die_area_um2,27857.8
lander_pucch_compact_eco,eco_cells,209
lander_pucch_compact_eco,excepted_endpoints,6398
lander_pucch_compact_eco,exceptions,13
lander_pucch_compact_eco,hold_slack_ns,0.011097
lander_pucch_compact_eco,max_delays_ns,1
lander_pucch_compact_eco,period_ns,1
lander_pucch_compact_eco,power_mw,57.1045
lander_pucch_compact_eco,setup_slack_ns,0.074592
lander_pucch_compact_eco,synth_cells,65462
lander_pucch_compact_eco,timed_endpoints,57783
lander_pucch_compact_eco,wire_length_um,432586
lander_pucch_compact_eco_1100,bench_latency_cycles,952
lander_pucch_compact_eco_1100,bench_sweep_cycles,896
lander_pucch_compact_eco_1100,cell_area_um2,12355.2
lander_pucch_compact_eco_1100,core_area_um2,26375.5
lander_pucch_compact_eco_1100,die_area_um2,27857.8
lander_pucch_compact_eco_1100,eco_cells,209
lander_pucch_compact_eco_1100,excepted_endpoints,6398
lander_pucch_compact_eco_1100,exceptions,13
lander_pucch_compact_eco_1100,hold_slack_ns,0.011097
lander_pucch_compact_eco_1100,max_delays_ns,0.909
lander_pucch_compact_eco_1100,period_ns,0.909
lander_pucch_compact_eco_1100,power_mw,60.6843
lander_pucch_compact_eco_1100,setup_slack_ns,0.024842
lander_pucch_compact_eco_1100,synth_cells,65462
lander_pucch_compact_eco_1100,timed_endpoints,57783
lander_pucch_compact_eco_1100,wire_length_um,432586
lander_pucch_eco,bench_latency_cycles,952
lander_pucch_eco,bench_sweep_cycles,896
lander_pucch_eco,cell_area_um2,12286.4
lander_pucch_eco,core_area_um2,29367.2
lander_pucch_eco,die_area_um2,30956.1
lander_pucch_eco,eco_cells,219
lander_pucch_eco,excepted_endpoints,6398
lander_pucch_eco,exceptions,13
lander_pucch_eco,hold_slack_ns,0.00828
lander_pucch_eco,max_delays_ns,1
lander_pucch_eco,period_ns,1
lander_pucch_eco,power_mw,56.6809
lander_pucch_eco,setup_slack_ns,0.078455
lander_pucch_eco,synth_cells,65394
lander_pucch_eco,timed_endpoints,57536
lander_pucch_eco,wire_length_um,440905
lander_pucch_eco_1100,bench_latency_cycles,952
lander_pucch_eco_1100,bench_sweep_cycles,896
lander_pucch_eco_1100,cell_area_um2,12286.4
lander_pucch_eco_1100,core_area_um2,29367.2
lander_pucch_eco_1100,die_area_um2,30956.1
lander_pucch_eco_1100,eco_cells,219
lander_pucch_eco_1100,excepted_endpoints,6398
lander_pucch_eco_1100,exceptions,13
lander_pucch_eco_1100,hold_slack_ns,0.00828
lander_pucch_eco_1100,max_delays_ns,0.909
lander_pucch_eco_1100,period_ns,0.909
lander_pucch_eco_1100,power_mw,60.2245
lander_pucch_eco_1100,setup_slack_ns,0.02902
lander_pucch_eco_1100,synth_cells,65394
lander_pucch_eco_1100,timed_endpoints,57536
lander_pucch_eco_1100,wire_length_um,440905
lander_pucch_metal,bench_latency_cycles,952
lander_pucch_metal,bench_sweep_cycles,896
lander_pucch_metal,cell_area_um2,12259.2
lander_pucch_metal,core_area_um2,29367.2
lander_pucch_metal,die_area_um2,30956.1
lander_pucch_metal,excepted_endpoints,6371
lander_pucch_metal,exceptions,13
lander_pucch_metal,hold_slack_ns,0.010072
lander_pucch_metal,max_delays_ns,1
lander_pucch_metal,metal_cells,0
lander_pucch_metal,period_ns,1
lander_pucch_metal,power_mw,57.0834
lander_pucch_metal,setup_slack_ns,0.087633
lander_pucch_metal,synth_cells,65101
lander_pucch_metal,timed_endpoints,57685
lander_pucch_metal,wire_length_um,446326
lander_pucch_metal_1100,bench_latency_cycles,952
lander_pucch_metal_1100,bench_sweep_cycles,896
lander_pucch_metal_1100,cell_area_um2,12259.2
lander_pucch_metal_1100,core_area_um2,29367.2
lander_pucch_metal_1100,die_area_um2,30956.1
lander_pucch_metal_1100,excepted_endpoints,6371
lander_pucch_metal_1100,exceptions,13
lander_pucch_metal_1100,hold_slack_ns,0.010072
lander_pucch_metal_1100,max_delays_ns,0.909
lander_pucch_metal_1100,metal_cells,0
lander_pucch_metal_1100,period_ns,0.909
lander_pucch_metal_1100,power_mw,60.6643
lander_pucch_metal_1100,setup_slack_ns,0.031676
lander_pucch_metal_1100,synth_cells,65101
lander_pucch_metal_1100,timed_endpoints,57685
lander_pucch_metal_1100,wire_length_um,446326
