name,figure,value
rxsync_lane,bench_cycles,34466
rxsync_lane,cell_area_um2,3591.24
rxsync_lane,core_area_um2,7130.44
rxsync_lane,die_area_um2,12203.3
rxsync_lane,excepted_endpoints,108
rxsync_lane,exceptions,10
rxsync_lane,hold_slack_ns,0.009266
rxsync_lane,max_delays_ns,0.9
rxsync_lane,period_ns,0.909
rxsync_lane,power_mw,45.7024
rxsync_lane,setup_slack_ns,0.030378
rxsync_lane,synth_cells,21564
rxsync_lane,timed_endpoints,20670
rxsync_lane,wire_length_um,130491
