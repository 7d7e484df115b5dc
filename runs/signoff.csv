name,figure,value
khoper_eq,bench_burst_cycles,4816
khoper_eq,cell_area_um2,860165
khoper_eq,core_area_um2,2.95624e+06
khoper_eq,die_area_um2,2.98586e+06
khoper_eq,excepted_endpoints,21584
khoper_eq,exceptions,9
khoper_eq,hold_slack_ns,0.073805
khoper_eq,max_delays_ns,7.211
khoper_eq,period_ns,7.211
khoper_eq,power_mw,12.3308
khoper_eq,setup_slack_ns,0.298073
khoper_eq,synth_cells,35352
khoper_eq,timed_endpoints,43007
khoper_eq,wire_length_um,2.84862e+06
khoper_eq_compact,bench_burst_cycles,4816
khoper_eq_compact,cell_area_um2,864518
khoper_eq_compact,core_area_um2,1.92951e+06
khoper_eq_compact,die_area_um2,1.95326e+06
khoper_eq_compact,excepted_endpoints,21592
khoper_eq_compact,exceptions,9
khoper_eq_compact,hold_slack_ns,0.078825
khoper_eq_compact,max_delays_ns,7.211
khoper_eq_compact,period_ns,7.211
khoper_eq_compact,power_mw,12.074
khoper_eq_compact,setup_slack_ns,0.181468
khoper_eq_compact,synth_cells,35309
khoper_eq_compact,timed_endpoints,43021
khoper_eq_compact,wire_length_um,2.71126e+06
khoper_eq_eco1,bench_burst_cycles,4816
khoper_eq_eco1,cell_area_um2,860165
khoper_eq_eco1,core_area_um2,2.95624e+06
khoper_eq_eco1,die_area_um2,2.98586e+06
khoper_eq_eco1,excepted_endpoints,21588
khoper_eq_eco1,exceptions,9
khoper_eq_eco1,hold_slack_ns,0.07396
khoper_eq_eco1,max_delays_ns,7.211
khoper_eq_eco1,period_ns,7.211
khoper_eq_eco1,power_mw,12.3479
khoper_eq_eco1,setup_slack_ns,0.298073
khoper_eq_eco1,synth_cells,35309
khoper_eq_eco1,timed_endpoints,43015
khoper_eq_eco1,wire_length_um,2.86338e+06
khoper_eq_g156,bench_burst_cycles,4816
khoper_eq_g156,cell_area_um2,866078
khoper_eq_g156,core_area_um2,2.95624e+06
khoper_eq_g156,die_area_um2,2.98586e+06
khoper_eq_g156,excepted_endpoints,21584
khoper_eq_g156,exceptions,9
khoper_eq_g156,hold_slack_ns,0.074876
khoper_eq_g156,max_delays_ns,6.41
khoper_eq_g156,period_ns,6.41
khoper_eq_g156,power_mw,13.1916
khoper_eq_g156,setup_slack_ns,0.123078
khoper_eq_g156,synth_cells,35788
khoper_eq_g156,timed_endpoints,43007
khoper_eq_g156,wire_length_um,2.76286e+06
khoper_eq_sb512,bench_burst_cycles,4816
khoper_eq_sb512,cell_area_um2,864845
khoper_eq_sb512,core_area_um2,1.78045e+06
khoper_eq_sb512,die_area_um2,1.80329e+06
khoper_eq_sb512,excepted_endpoints,21740
khoper_eq_sb512,exceptions,11
khoper_eq_sb512,hold_slack_ns,0.118466
khoper_eq_sb512,max_delays_ns,7.211
khoper_eq_sb512,multicycles,3
khoper_eq_sb512,period_ns,7.211
khoper_eq_sb512,power_mw,12.1862
khoper_eq_sb512,setup_slack_ns,0.814634
khoper_eq_sb512,synth_cells,34960
khoper_eq_sb512,timed_endpoints,42457
khoper_eq_sb512,wire_length_um,2.49404e+06
