name,figure,value
khoper_eq,bench_burst_cycles,4816
khoper_eq,cell_area_um2,856121
khoper_eq,core_area_um2,2.97552e+06
khoper_eq,die_area_um2,3.00525e+06
khoper_eq,excepted_endpoints,20844
khoper_eq,exceptions,9
khoper_eq,hold_slack_ns,0.049912
khoper_eq,max_delays_ns,7.211
khoper_eq,period_ns,7.211
khoper_eq,power_mw,49.4067
khoper_eq,setup_slack_ns,0.561371
khoper_eq,synth_cells,43254
khoper_eq,timed_endpoints,42300
khoper_eq,wire_length_um,2.82647e+06
