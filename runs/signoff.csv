name,figure,value
beacon_cru,bench_loop_latency_cycles,209
beacon_cru,bench_update_cycles,128
beacon_cru,cell_area_um2,18128.8
beacon_cru,core_area_um2,38389.3
beacon_cru,die_area_um2,39497.6
beacon_cru,excepted_endpoints,3590
beacon_cru,exceptions,12
beacon_cru,hold_slack_ns,0.009651
beacon_cru,max_delays_ns,10.33
beacon_cru,period_ns,0.8138
beacon_cru,power_mw,63.9924
beacon_cru,setup_slack_ns,0.019407
beacon_cru,synth_cells,131504
beacon_cru,timed_endpoints,55422
beacon_cru,wire_length_um,548023
