name,figure,value
griffon_bre,bench_lock_latency_cycles,14
griffon_bre,bench_samples_per_cycle,1
griffon_bre,cell_area_um2,1.33246e+06
griffon_bre,core_area_um2,3.50978e+06
griffon_bre,die_area_um2,3.61405e+06
griffon_bre,excepted_endpoints,4518
griffon_bre,exceptions,17
griffon_bre,hold_slack_ns,0.099132
griffon_bre,max_delays_ns,7.299
griffon_bre,period_ns,7.299
griffon_bre,power_mw,146.149
griffon_bre,setup_slack_ns,0.062953
griffon_bre,synth_cells,64527
griffon_bre,timed_endpoints,64208
griffon_bre,wire_length_um,5.09073e+06
