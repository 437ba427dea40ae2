name,figure,value
copper_dfe,bench_output_interval_cycles,20
copper_dfe,bench_reacquire_us,8.81
copper_dfe,cell_area_um2,8767.22
copper_dfe,core_area_um2,26833
copper_dfe,die_area_um2,27209.8
copper_dfe,excepted_endpoints,18
copper_dfe,exceptions,6
copper_dfe,hold_slack_ns,0.001756
copper_dfe,max_delays_ns,1.47964
copper_dfe,period_ns,0.73982
copper_dfe,power_mw,55.0196
copper_dfe,setup_slack_ns,0.009411
copper_dfe,synth_cells,48648
copper_dfe,timed_endpoints,44469
copper_dfe,wire_length_um,338637
copper_dfe_1228,bench_output_interval_cycles,20
copper_dfe_1228,bench_reacquire_us,8.81
copper_dfe_1228,cell_area_um2,8767.22
copper_dfe_1228,core_area_um2,26833
copper_dfe_1228,die_area_um2,27209.8
copper_dfe_1228,excepted_endpoints,18
copper_dfe_1228,exceptions,6
copper_dfe_1228,hold_slack_ns,0.001756
copper_dfe_1228,max_delays_ns,1.6276
copper_dfe_1228,period_ns,0.8138
copper_dfe_1228,power_mw,52.5861
copper_dfe_1228,setup_slack_ns,0.083392
copper_dfe_1228,synth_cells,48648
copper_dfe_1228,timed_endpoints,44469
copper_dfe_1228,wire_length_um,338637
