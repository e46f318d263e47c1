name,figure,value
lpe_lane,bench_drain_cycles,1062
lpe_lane,bench_pixels_per_cycle,2
lpe_lane,cell_area_um2,91824.3
lpe_lane,core_area_um2,155029
lpe_lane,die_area_um2,163957
lpe_lane,excepted_endpoints,0
lpe_lane,exceptions,4
lpe_lane,hold_slack_ns,0.105787
lpe_lane,period_ns,12.5
lpe_lane,power_mw,11.946
lpe_lane,setup_slack_ns,2.26504
lpe_lane,synth_cells,6541
lpe_lane,timed_endpoints,7766
lpe_lane,wire_length_um,282025
