name,figure,value
lpe_lane,bench_drain_cycles,1062
lpe_lane,bench_pixels_per_cycle,2
lpe_lane,cell_area_um2,91793
lpe_lane,core_area_um2,155029
lpe_lane,die_area_um2,163957
lpe_lane,excepted_endpoints,0
lpe_lane,exceptions,4
lpe_lane,hold_slack_ns,0.100047
lpe_lane,period_ns,12.5
lpe_lane,power_mw,11.9382
lpe_lane,setup_slack_ns,1.963
lpe_lane,synth_cells,6541
lpe_lane,timed_endpoints,7766
lpe_lane,wire_length_um,281609
lpe_top,bench_drain_cycles,1062
lpe_top,bench_pixels_per_cycle,2
lpe_top,cell_area_um2,432536
lpe_top,core_area_um2,5.5131e+06
lpe_top,die_area_um2,5.61364e+06
lpe_top,excepted_endpoints,834
lpe_top,exceptions,14
lpe_top,hold_slack_ns,0.089437
lpe_top,max_delays_ns,12.5
lpe_top,period_ns,12.5
lpe_top,power_mw,221.772
lpe_top,setup_slack_ns,0.351154
lpe_top,synth_cells,16931
lpe_top,timed_endpoints,21996
lpe_top,top_own_power_mw,58.4225
lpe_top,wire_length_um,4.93981e+06
