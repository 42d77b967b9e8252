name,figure,value
lombok_ste,bench_cycles,41563
lombok_ste,bench_estimate_interval,64
lombok_ste,bench_lanes,3
lombok_ste,cell_area_um2,977882
lombok_ste,core_area_um2,8.2406e+06
lombok_ste,die_area_um2,8.36501e+06
lombok_ste,estimate_cadence,192
lombok_ste,excepted_endpoints,1098
lombok_ste,exceptions,13
lombok_ste,hold_slack_ns,0.087849
lombok_ste,max_delays_ns,28.695
lombok_ste,period_ns,8.695
lombok_ste,power_mw,188.53
lombok_ste,setup_slack_ns,0.294825
lombok_ste,synth_cells,36037
lombok_ste,timed_endpoints,32823
lombok_ste,wire_length_um,3.06728e+06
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
