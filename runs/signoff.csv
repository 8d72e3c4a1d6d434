name,figure,value
fofb_engine,bench_latency_cycles,621
fofb_engine,bench_sample_cycles,1523
fofb_engine,cell_area_um2,678401
fofb_engine,core_area_um2,2.99196e+06
fofb_engine,die_area_um2,3.02154e+06
fofb_engine,excepted_endpoints,342
fofb_engine,exceptions,18
fofb_engine,hold_slack_ns,0.050378
fofb_engine,max_delays_ns,9.708
fofb_engine,period_ns,9.708
fofb_engine,power_mw,20.6182
fofb_engine,setup_slack_ns,1.56328
fofb_engine,synth_cells,29129
fofb_engine,timed_endpoints,26539
fofb_engine,wire_length_um,2.46116e+06
fofb_engine_125,bench_latency_cycles,623
fofb_engine_125,bench_sample_cycles,1527
fofb_engine_125,cell_area_um2,737673
fofb_engine_125,core_area_um2,2.99196e+06
fofb_engine_125,die_area_um2,3.02154e+06
fofb_engine_125,excepted_endpoints,340
fofb_engine_125,exceptions,18
fofb_engine_125,hold_slack_ns,0.055842
fofb_engine_125,max_delays_ns,8
fofb_engine_125,period_ns,8
fofb_engine_125,power_mw,30.042
fofb_engine_125,sample_time_ns,12216
fofb_engine_125,setup_slack_ns,0.391188
fofb_engine_125,synth_cells,30792
fofb_engine_125,timed_endpoints,28731
fofb_engine_125,wire_length_um,2.42453e+06
fofb_engine_125_m1,bench_latency_cycles,623
fofb_engine_125_m1,bench_sample_cycles,1527
fofb_engine_125_m1,cell_area_um2,737673
fofb_engine_125_m1,core_area_um2,2.99196e+06
fofb_engine_125_m1,die_area_um2,3.02154e+06
fofb_engine_125_m1,excepted_endpoints,334
fofb_engine_125_m1,exceptions,16
fofb_engine_125_m1,hold_slack_ns,0.055783
fofb_engine_125_m1,max_delays_ns,8
fofb_engine_125_m1,period_ns,8
fofb_engine_125_m1,power_mw,30.0473
fofb_engine_125_m1,sample_time_ns,12216
fofb_engine_125_m1,setup_slack_ns,0.391189
fofb_engine_125_m1,synth_cells,30882
fofb_engine_125_m1,timed_endpoints,28730
fofb_engine_125_m1,wire_length_um,2.44491e+06
fofb_engine_revb,bench_latency_cycles,621
fofb_engine_revb,bench_sample_cycles,1523
fofb_engine_revb,cell_area_um2,678401
fofb_engine_revb,core_area_um2,2.99196e+06
fofb_engine_revb,die_area_um2,3.02154e+06
fofb_engine_revb,excepted_endpoints,342
fofb_engine_revb,exceptions,18
fofb_engine_revb,hold_slack_ns,0.030378
fofb_engine_revb,max_delays_ns,9.708
fofb_engine_revb,period_ns,9.708
fofb_engine_revb,power_mw,20.6182
fofb_engine_revb,setup_slack_ns,1.56328
fofb_engine_revb,synth_cells,36550
fofb_engine_revb,timed_endpoints,26539
fofb_engine_revb,wire_length_um,2.46116e+06
fofb_engine_revc,bench_latency_cycles,621
fofb_engine_revc,bench_sample_cycles,1523
fofb_engine_revc,cell_area_um2,693322
fofb_engine_revc,core_area_um2,2.99196e+06
fofb_engine_revc,die_area_um2,3.02154e+06
fofb_engine_revc,excepted_endpoints,336
fofb_engine_revc,exceptions,16
fofb_engine_revc,hold_slack_ns,0.030378
fofb_engine_revc,max_delays_ns,9.708
fofb_engine_revc,period_ns,9.708
fofb_engine_revc,power_mw,20.7589
fofb_engine_revc,setup_slack_ns,0.741722
fofb_engine_revc,synth_cells,29655
fofb_engine_revc,timed_endpoints,27304
fofb_engine_revc,wire_length_um,2.59054e+06
