name,figure,value
cleburne_sla,bench_lane_cycles_per_sample,4
cleburne_sla,bench_launch_latency_cycles,22
cleburne_sla,bench_launch_spread_cycles,0
cleburne_sla,bench_loopback_error_ns,48.8
cleburne_sla,cell_area_um2,1.28316e+06
cleburne_sla,core_area_um2,4.87507e+06
cleburne_sla,die_area_um2,5.07592e+06
cleburne_sla,excepted_endpoints,22450
cleburne_sla,exceptions,12
cleburne_sla,hold_slack_ns,0.076675
cleburne_sla,max_delays_ns,52.056
cleburne_sla,multicycles,-1
cleburne_sla,period_ns,12.056
cleburne_sla,setup_slack_ns,-1.8836
cleburne_sla,synth_cells,89815
cleburne_sla,timed_endpoints,86317
cleburne_sla,wire_length_um,8.61604e+06
