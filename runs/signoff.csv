name,figure,value
lane,bench_lane_msps,122.88
lane,cell_area_um2,4112.64
lane,core_area_um2,6126.66
lane,die_area_um2,6491.16
lane,excepted_endpoints,114
lane,exceptions,11
lane,hold_slack_ns,0.012931
lane,max_delays_ns,0.904
lane,period_ns,0.9042
lane,power_mw,17.7164
lane,setup_slack_ns,0.022508
lane,synth_cells,23820
lane,timed_endpoints,22656
lane,wire_length_um,104326
