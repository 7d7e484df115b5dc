name,figure,value
khoper_eq,bench_burst_cycles,4816
khoper_eq,cell_area_um2,869277
khoper_eq,core_area_um2,2.95624e+06
khoper_eq,die_area_um2,2.98586e+06
khoper_eq,excepted_endpoints,21696
khoper_eq,exceptions,9
khoper_eq,hold_slack_ns,0.072065
khoper_eq,max_delays_ns,7.211
khoper_eq,period_ns,7.211
khoper_eq,power_mw,12.1901
khoper_eq,setup_slack_ns,0.708571
khoper_eq,synth_cells,35435
khoper_eq,timed_endpoints,43139
khoper_eq,wire_length_um,2.76547e+06
khoper_eq_compact,bench_burst_cycles,4816
khoper_eq_compact,cell_area_um2,864660
khoper_eq_compact,core_area_um2,1.92951e+06
khoper_eq_compact,die_area_um2,1.95326e+06
khoper_eq_compact,excepted_endpoints,21702
khoper_eq_compact,exceptions,9
khoper_eq_compact,hold_slack_ns,0.093431
khoper_eq_compact,max_delays_ns,7.211
khoper_eq_compact,period_ns,7.211
khoper_eq_compact,power_mw,12.7129
khoper_eq_compact,setup_slack_ns,0.038919
khoper_eq_compact,synth_cells,35405
khoper_eq_compact,timed_endpoints,43152
khoper_eq_compact,wire_length_um,2.75329e+06
khoper_eq_eco1,bench_burst_cycles,4816
khoper_eq_eco1,cell_area_um2,869277
khoper_eq_eco1,core_area_um2,2.95624e+06
khoper_eq_eco1,die_area_um2,2.98586e+06
khoper_eq_eco1,excepted_endpoints,21700
khoper_eq_eco1,exceptions,9
khoper_eq_eco1,hold_slack_ns,0.072057
khoper_eq_eco1,max_delays_ns,7.211
khoper_eq_eco1,period_ns,7.211
khoper_eq_eco1,power_mw,12.2071
khoper_eq_eco1,setup_slack_ns,0.376343
khoper_eq_eco1,synth_cells,35405
khoper_eq_eco1,timed_endpoints,43147
khoper_eq_eco1,wire_length_um,2.77911e+06
khoper_eq_g156,bench_burst_cycles,4816
khoper_eq_g156,cell_area_um2,895298
khoper_eq_g156,core_area_um2,2.95624e+06
khoper_eq_g156,die_area_um2,2.98586e+06
khoper_eq_g156,excepted_endpoints,21694
khoper_eq_g156,exceptions,9
khoper_eq_g156,hold_slack_ns,0.06708
khoper_eq_g156,max_delays_ns,6.41
khoper_eq_g156,period_ns,6.41
khoper_eq_g156,power_mw,13.79
khoper_eq_g156,setup_slack_ns,0.138147
khoper_eq_g156,synth_cells,36374
khoper_eq_g156,timed_endpoints,43138
khoper_eq_g156,wire_length_um,2.80861e+06
khoper_eq_sb512,bench_burst_cycles,4816
khoper_eq_sb512,cell_area_um2,871072
khoper_eq_sb512,core_area_um2,1.78045e+06
khoper_eq_sb512,die_area_um2,1.80329e+06
khoper_eq_sb512,excepted_endpoints,21850
khoper_eq_sb512,exceptions,11
khoper_eq_sb512,hold_slack_ns,0.090456
khoper_eq_sb512,max_delays_ns,7.211
khoper_eq_sb512,multicycles,3
khoper_eq_sb512,period_ns,7.211
khoper_eq_sb512,power_mw,12.0855
khoper_eq_sb512,setup_slack_ns,0.810448
khoper_eq_sb512,synth_cells,35105
khoper_eq_sb512,timed_endpoints,42588
khoper_eq_sb512,wire_length_um,2.50537e+06
