name,figure,value
rxsync,bench_readout_cycles_per_sample,3
rxsync,bench_start_latency_cycles,13
rxsync,cell_area_um2,3536.2
rxsync,core_area_um2,97306.5
rxsync,die_area_um2,98781.7
rxsync,excepted_endpoints,292
rxsync,exceptions,20
rxsync,hold_slack_ns,0.01008
rxsync,max_delays_ns,0.9
rxsync,period_ns,0.909
rxsync,power_mw,219.107
rxsync,setup_slack_ns,0.057522
rxsync,synth_cells,21031
rxsync,timed_endpoints,20479
rxsync,wire_length_um,256463
rxsync_lane,bench_cycles,34466
rxsync_lane,cell_area_um2,3665.15
rxsync_lane,core_area_um2,7130.44
rxsync_lane,die_area_um2,12203.3
rxsync_lane,excepted_endpoints,108
rxsync_lane,exceptions,10
rxsync_lane,hold_slack_ns,0.008761
rxsync_lane,max_delays_ns,0.9
rxsync_lane,period_ns,0.909
rxsync_lane,power_mw,45.8859
rxsync_lane,setup_slack_ns,0.02398
rxsync_lane,synth_cells,21564
rxsync_lane,timed_endpoints,20670
rxsync_lane,wire_length_um,135230
rxsync_stats,bench_readout_cycles_per_sample,3
rxsync_stats,bench_start_latency_cycles,13
rxsync_stats,cell_area_um2,3577.67
rxsync_stats,core_area_um2,97306.5
rxsync_stats,die_area_um2,98781.7
rxsync_stats,excepted_endpoints,292
rxsync_stats,exceptions,20
rxsync_stats,hold_slack_ns,0.010065
rxsync_stats,max_delays_ns,0.9
rxsync_stats,period_ns,0.909
rxsync_stats,power_mw,219.153
rxsync_stats,setup_slack_ns,0.013859
rxsync_stats,synth_cells,21828
rxsync_stats,timed_endpoints,20683
rxsync_stats,wire_length_um,260626
