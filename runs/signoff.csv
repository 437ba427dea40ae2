name,figure,value
copper_dfe,bench_output_interval_cycles,20
copper_dfe,bench_reacquire_us,8.81
copper_dfe,cell_area_um2,8735.49
copper_dfe,core_area_um2,26833
copper_dfe,die_area_um2,27209.8
copper_dfe,excepted_endpoints,18
copper_dfe,exceptions,6
copper_dfe,hold_slack_ns,0.008049
copper_dfe,max_delays_ns,1.47964
copper_dfe,period_ns,0.73982
copper_dfe,power_mw,54.8682
copper_dfe,setup_slack_ns,0.011562
copper_dfe,synth_cells,48648
copper_dfe,timed_endpoints,44469
copper_dfe,wire_length_um,341676
copper_dfe_1228,bench_output_interval_cycles,20
copper_dfe_1228,bench_reacquire_us,8.81
copper_dfe_1228,cell_area_um2,8735.49
copper_dfe_1228,core_area_um2,26833
copper_dfe_1228,die_area_um2,27209.8
copper_dfe_1228,excepted_endpoints,18
copper_dfe_1228,exceptions,6
copper_dfe_1228,hold_slack_ns,0.008049
copper_dfe_1228,max_delays_ns,1.6276
copper_dfe_1228,period_ns,0.8138
copper_dfe_1228,power_mw,52.4473
copper_dfe_1228,setup_slack_ns,0.085542
copper_dfe_1228,synth_cells,48648
copper_dfe_1228,timed_endpoints,44469
copper_dfe_1228,wire_length_um,341676
copper_dfe_coef_fix,bench_output_interval_cycles,20
copper_dfe_coef_fix,bench_reacquire_us,8.81
copper_dfe_coef_fix,cell_area_um2,8735.49
copper_dfe_coef_fix,core_area_um2,26833
copper_dfe_coef_fix,die_area_um2,27209.8
copper_dfe_coef_fix,excepted_endpoints,18
copper_dfe_coef_fix,exceptions,6
copper_dfe_coef_fix,hold_slack_ns,0.008049
copper_dfe_coef_fix,max_delays_ns,1.47964
copper_dfe_coef_fix,period_ns,0.73982
copper_dfe_coef_fix,power_mw,54.8685
copper_dfe_coef_fix,setup_slack_ns,0.011562
copper_dfe_coef_fix,synth_cells,48975
copper_dfe_coef_fix,timed_endpoints,44469
copper_dfe_coef_fix,wire_length_um,341770
copper_dfe_coef_fix_1228,bench_output_interval_cycles,20
copper_dfe_coef_fix_1228,bench_reacquire_us,8.81
copper_dfe_coef_fix_1228,cell_area_um2,8735.49
copper_dfe_coef_fix_1228,core_area_um2,26833
copper_dfe_coef_fix_1228,die_area_um2,27209.8
copper_dfe_coef_fix_1228,excepted_endpoints,18
copper_dfe_coef_fix_1228,exceptions,6
copper_dfe_coef_fix_1228,hold_slack_ns,0.008049
copper_dfe_coef_fix_1228,max_delays_ns,1.6276
copper_dfe_coef_fix_1228,period_ns,0.8138
copper_dfe_coef_fix_1228,power_mw,52.4475
copper_dfe_coef_fix_1228,setup_slack_ns,0.085542
copper_dfe_coef_fix_1228,synth_cells,48975
copper_dfe_coef_fix_1228,timed_endpoints,44469
copper_dfe_coef_fix_1228,wire_length_um,341770
copper_dfe_compact,bench_mbist_cycles,5122
copper_dfe_compact,bench_output_interval_cycles,20
copper_dfe_compact,bench_reacquire_us,8.81
copper_dfe_compact,cell_area_um2,9183.55
copper_dfe_compact,core_area_um2,22518.5
copper_dfe_compact,die_area_um2,22863.8
copper_dfe_compact,excepted_endpoints,18
copper_dfe_compact,exceptions,8
copper_dfe_compact,hold_slack_ns,0.004629
copper_dfe_compact,max_delays_ns,1.47964
copper_dfe_compact,period_ns,0.73982
copper_dfe_compact,power_mw,55.624
copper_dfe_compact,setup_slack_ns,0.005515
copper_dfe_compact,synth_cells,52408
copper_dfe_compact,timed_endpoints,44250
copper_dfe_compact,wire_length_um,338419
copper_dfe_compact_1228,bench_mbist_cycles,5122
copper_dfe_compact_1228,bench_output_interval_cycles,20
copper_dfe_compact_1228,bench_reacquire_us,8.81
copper_dfe_compact_1228,cell_area_um2,9183.55
copper_dfe_compact_1228,core_area_um2,22518.5
copper_dfe_compact_1228,die_area_um2,22863.8
copper_dfe_compact_1228,excepted_endpoints,18
copper_dfe_compact_1228,exceptions,8
copper_dfe_compact_1228,hold_slack_ns,0.004629
copper_dfe_compact_1228,max_delays_ns,1.6276
copper_dfe_compact_1228,period_ns,0.8138
copper_dfe_compact_1228,power_mw,53.136
copper_dfe_compact_1228,setup_slack_ns,0.079495
copper_dfe_compact_1228,synth_cells,52408
copper_dfe_compact_1228,timed_endpoints,44250
copper_dfe_compact_1228,wire_length_um,338419
