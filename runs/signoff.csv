name,figure,value
rxsync,bench_readout_cycles_per_sample,3
rxsync,bench_start_latency_cycles,13
rxsync,cell_area_um2,3799.61
rxsync,core_area_um2,97306.5
rxsync,die_area_um2,98781.7
rxsync,excepted_endpoints,292
rxsync,exceptions,20
rxsync,hold_slack_ns,0.006613
rxsync,max_delays_ns,0.8
rxsync,own_logic_power_mw,5.73157
rxsync,period_ns,0.8
rxsync,power_mw,175.084
rxsync,setup_slack_ns,0.036922
rxsync,synth_cells,21971
rxsync,timed_endpoints,20953
rxsync,wire_length_um,294849
rxsync_flush,bench_readout_cycles_per_sample,3
rxsync_flush,bench_start_latency_cycles,13
rxsync_flush,cell_area_um2,3729.68
rxsync_flush,core_area_um2,97306.5
rxsync_flush,die_area_um2,98781.7
rxsync_flush,excepted_endpoints,292
rxsync_flush,exceptions,20
rxsync_flush,hold_slack_ns,0.005044
rxsync_flush,max_delays_ns,0.9
rxsync_flush,period_ns,0.909
rxsync_flush,power_mw,219.309
rxsync_flush,setup_slack_ns,0.033042
rxsync_flush,synth_cells,21822
rxsync_flush,timed_endpoints,20877
rxsync_flush,wire_length_um,276947
rxsync_lane,bench_cycles,39161
rxsync_lane,cell_area_um2,3731.14
rxsync_lane,core_area_um2,7130.44
rxsync_lane,die_area_um2,12203.3
rxsync_lane,excepted_endpoints,108
rxsync_lane,exceptions,10
rxsync_lane,hold_slack_ns,0.009238
rxsync_lane,logic_power_mw,10.0223
rxsync_lane,max_delays_ns,0.8
rxsync_lane,period_ns,0.8
rxsync_lane,power_mw,37.679
rxsync_lane,setup_slack_ns,0.029285
rxsync_lane,synth_cells,22186
rxsync_lane,timed_endpoints,20764
rxsync_lane,wire_length_um,134858
