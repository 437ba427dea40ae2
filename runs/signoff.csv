name,figure,value
copper_dfe,bench_output_interval_cycles,20
copper_dfe,bench_reacquire_us,8.85
copper_dfe,cell_area_um2,9138.23
copper_dfe,core_area_um2,26833
copper_dfe,die_area_um2,27209.8
copper_dfe,excepted_endpoints,18
copper_dfe,exceptions,6
copper_dfe,hold_slack_ns,0.010391
copper_dfe,max_delays_ns,1.6276
copper_dfe,period_ns,0.8138
copper_dfe,power_mw,71.5412
copper_dfe,setup_slack_ns,0.017722
copper_dfe,synth_cells,53054
copper_dfe,timed_endpoints,44327
copper_dfe,wire_length_um,351456
copper_dfe_pilot_power,bench_output_interval_cycles,20
copper_dfe_pilot_power,bench_reacquire_us,8.81
copper_dfe_pilot_power,cell_area_um2,9144.93
copper_dfe_pilot_power,core_area_um2,26833
copper_dfe_pilot_power,die_area_um2,27209.8
copper_dfe_pilot_power,excepted_endpoints,18
copper_dfe_pilot_power,exceptions,6
copper_dfe_pilot_power,hold_slack_ns,0.010391
copper_dfe_pilot_power,max_delays_ns,1.6276
copper_dfe_pilot_power,period_ns,0.8138
copper_dfe_pilot_power,power_mw,71.5436
copper_dfe_pilot_power,setup_slack_ns,0.017875
copper_dfe_pilot_power,synth_cells,52900
copper_dfe_pilot_power,timed_endpoints,44331
copper_dfe_pilot_power,wire_length_um,353624
