name,figure,value
ste_engine,bench_cycles,41563
ste_engine,bench_estimate_interval,64
ste_engine,bench_lanes,3
ste_engine,cell_area_um2,762574
ste_engine,core_area_um2,1.66066e+06
ste_engine,die_area_um2,1.68271e+06
ste_engine,excepted_endpoints,256
ste_engine,exceptions,6
ste_engine,hold_slack_ns,0.041961
ste_engine,max_delays_ns,8.695
ste_engine,outline_aspect,1.40033
ste_engine,period_ns,8.695
ste_engine,power_mw,39.0967
ste_engine,setup_slack_ns,0.238952
ste_engine,synth_cells,42805
ste_engine,timed_endpoints,19517
ste_engine,wire_length_um,2.14647e+06
