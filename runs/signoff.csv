name,figure,value
khoper_eq,bench_burst_cycles,4816
khoper_eq,cell_area_um2,810643
khoper_eq,core_area_um2,2.85984e+06
khoper_eq,die_area_um2,2.88891e+06
khoper_eq,excepted_endpoints,21584
khoper_eq,exceptions,9
khoper_eq,hold_slack_ns,0.062036
khoper_eq,max_delays_ns,7.211
khoper_eq,period_ns,7.211
khoper_eq,power_mw,12.188
khoper_eq,setup_slack_ns,0.299629
khoper_eq,synth_cells,35352
khoper_eq,timed_endpoints,43007
khoper_eq,wire_length_um,2.73472e+06
