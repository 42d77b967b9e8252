name,figure,value
lombok_ste,bench_cycles,33371
lombok_ste,bench_estimate_interval,48
lombok_ste,bench_lanes,4
lombok_ste,cell_area_um2,1.10499e+06
lombok_ste,core_area_um2,7.85183e+06
lombok_ste,die_area_um2,7.97295e+06
lombok_ste,estimate_cadence,192
lombok_ste,excepted_endpoints,1100
lombok_ste,exceptions,13
lombok_ste,hold_slack_ns,0.093739
lombok_ste,max_delays_ns,28.695
lombok_ste,period_ns,8.695
lombok_ste,power_mw,174.813
lombok_ste,setup_slack_ns,0.458027
lombok_ste,synth_cells,44545
lombok_ste,timed_endpoints,34909
lombok_ste,tracking_frame_cycles,12288
lombok_ste,wire_length_um,3.2622e+06
ste_engine,bench_cycles,33371
ste_engine,bench_estimate_interval,48
ste_engine,bench_lanes,4
ste_engine,cell_area_um2,728979
ste_engine,core_area_um2,1.51384e+06
ste_engine,die_area_um2,1.53491e+06
ste_engine,excepted_endpoints,328
ste_engine,exceptions,6
ste_engine,hold_slack_ns,0.144286
ste_engine,max_delays_ns,8.695
ste_engine,outline_aspect,1.40003
ste_engine,period_ns,8.695
ste_engine,power_mw,34.4917
ste_engine,setup_slack_ns,0.109564
ste_engine,synth_cells,32361
ste_engine,timed_endpoints,19470
ste_engine,tracking_frame_cycles,12288
ste_engine,wire_length_um,2.10112e+06
