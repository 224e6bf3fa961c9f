name,figure,value
convolver,bench_lane_msps,122.88
convolver,cell_area_um2,3450.28
convolver,core_area_um2,27948.1
convolver,die_area_um2,90723.2
convolver,excepted_endpoints,2046
convolver,exceptions,12
convolver,hold_slack_ns,0.018038
convolver,max_delays_ns,0.904
convolver,period_ns,0.9042
convolver,power_mw,227.8
convolver,setup_slack_ns,0.082397
convolver,synth_cells,14665
convolver,timed_endpoints,22284
convolver,wire_length_um,446181
convolver-1.1,bench_lane_msps,122.88
convolver-1.1,cell_area_um2,3450.28
convolver-1.1,core_area_um2,27948.1
convolver-1.1,die_area_um2,90723.2
convolver-1.1,excepted_endpoints,2046
convolver-1.1,exceptions,12
convolver-1.1,hold_slack_ns,0.018038
convolver-1.1,max_delays_ns,0.904
convolver-1.1,period_ns,0.9042
convolver-1.1,power_mw,227.849
convolver-1.1,setup_slack_ns,0.082397
convolver-1.1,synth_cells,14665
convolver-1.1,timed_endpoints,22284
convolver-1.1,wire_length_um,446181
convolver-2.0,bench_lane_msps,122.88
convolver-2.0,cell_area_um2,3450.28
convolver-2.0,core_area_um2,27948.1
convolver-2.0,die_area_um2,90723.2
convolver-2.0,excepted_endpoints,2046
convolver-2.0,exceptions,12
convolver-2.0,hold_slack_ns,0.011384
convolver-2.0,max_delays_ns,0.904
convolver-2.0,period_ns,0.9042
convolver-2.0,power_mw,178.775
convolver-2.0,setup_slack_ns,0.082397
convolver-2.0,synth_cells,14665
convolver-2.0,timed_endpoints,22284
convolver-2.0,wire_length_um,446181
convolver-3.0,bench_lane_msps,122.88
convolver-3.0,cell_area_um2,3474.24
convolver-3.0,core_area_um2,27948.1
convolver-3.0,die_area_um2,90723.2
convolver-3.0,excepted_endpoints,2046
convolver-3.0,exceptions,12
convolver-3.0,hold_slack_ns,0.016254
convolver-3.0,max_delays_ns,0.822
convolver-3.0,period_ns,0.822
convolver-3.0,power_mw,183.601
convolver-3.0,setup_slack_ns,0.051664
convolver-3.0,synth_cells,14556
convolver-3.0,timed_endpoints,22284
convolver-3.0,wire_length_um,449899
convolver-3.1,bench_lane_msps,122.88
convolver-3.1,cell_area_um2,3653.97
convolver-3.1,core_area_um2,27948.1
convolver-3.1,die_area_um2,90723.2
convolver-3.1,excepted_endpoints,2046
convolver-3.1,exceptions,12
convolver-3.1,hold_slack_ns,0.01785
convolver-3.1,max_delays_ns,0.822
convolver-3.1,period_ns,0.822
convolver-3.1,power_mw,184.556
convolver-3.1,setup_slack_ns,0.068434
convolver-3.1,synth_cells,14622
convolver-3.1,timed_endpoints,22288
convolver-3.1,wire_length_um,451298
convolver-3.2,bench_lane_msps,122.88
convolver-3.2,cell_area_um2,3631.22
convolver-3.2,core_area_um2,27948.1
convolver-3.2,die_area_um2,90723.2
convolver-3.2,excepted_endpoints,2046
convolver-3.2,exceptions,12
convolver-3.2,hold_slack_ns,0.015485
convolver-3.2,max_delays_ns,0.822
convolver-3.2,period_ns,0.822
convolver-3.2,power_mw,184.315
convolver-3.2,setup_slack_ns,0.05947
convolver-3.2,synth_cells,14568
convolver-3.2,timed_endpoints,22288
convolver-3.2,wire_length_um,450541
convolver-3.3,bench_lane_msps,122.88
convolver-3.3,bench_lane_msps_grade,135.168
convolver-3.3,cell_area_um2,3631.22
convolver-3.3,core_area_um2,27948.1
convolver-3.3,die_area_um2,90723.2
convolver-3.3,excepted_endpoints,2046
convolver-3.3,exceptions,12
convolver-3.3,hold_slack_ns,0.015485
convolver-3.3,max_delays_ns,0.822
convolver-3.3,period_ns,0.822
convolver-3.3,power_mw,192.248
convolver-3.3,setup_slack_ns,0.05947
convolver-3.3,synth_cells,14568
convolver-3.3,timed_endpoints,22288
convolver-3.3,wire_length_um,450541
convolver-3.4,bench_lane_msps,122.88
convolver-3.4,bench_lane_msps_grade,135.168
convolver-3.4,cell_area_um2,3724.07
convolver-3.4,core_area_um2,27948.1
convolver-3.4,die_area_um2,90723.2
convolver-3.4,excepted_endpoints,3744
convolver-3.4,exceptions,12
convolver-3.4,hold_slack_ns,0.012304
convolver-3.4,max_delays_ns,0.822
convolver-3.4,period_ns,0.822
convolver-3.4,power_mw,192.544
convolver-3.4,setup_slack_ns,0.042922
convolver-3.4,synth_cells,14553
convolver-3.4,timed_endpoints,22312
convolver-3.4,wire_length_um,455817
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
lane-1.1,bench_lane_msps,122.88
lane-1.1,cell_area_um2,4114.69
lane-1.1,core_area_um2,6126.66
lane-1.1,die_area_um2,6491.16
lane-1.1,excepted_endpoints,116
lane-1.1,exceptions,11
lane-1.1,hold_slack_ns,0.012931
lane-1.1,max_delays_ns,0.904
lane-1.1,period_ns,0.9042
lane-1.1,power_mw,17.7224
lane-1.1,setup_slack_ns,0.022508
lane-1.1,synth_cells,23881
lane-1.1,timed_endpoints,22666
lane-1.1,wire_length_um,104381
lane-2.0,bench_lane_msps,122.88
lane-2.0,cell_area_um2,3951.62
lane-2.0,core_area_um2,6126.66
lane-2.0,die_area_um2,6491.16
lane-2.0,excepted_endpoints,116
lane-2.0,exceptions,11
lane-2.0,hold_slack_ns,0.006759
lane-2.0,max_delays_ns,0.904
lane-2.0,period_ns,0.9042
lane-2.0,power_mw,11.5767
lane-2.0,setup_slack_ns,0.037143
lane-2.0,synth_cells,19023
lane-2.0,timed_endpoints,23938
lane-2.0,wire_length_um,102017
lane-3.0,bench_lane_msps,122.88
lane-3.0,cell_area_um2,3985.31
lane-3.0,core_area_um2,6126.66
lane-3.0,die_area_um2,6491.16
lane-3.0,excepted_endpoints,116
lane-3.0,exceptions,11
lane-3.0,hold_slack_ns,0.010323
lane-3.0,max_delays_ns,0.822
lane-3.0,period_ns,0.822
lane-3.0,power_mw,12.1146
lane-3.0,setup_slack_ns,0.038425
lane-3.0,synth_cells,19205
lane-3.0,timed_endpoints,23938
lane-3.0,wire_length_um,100778
lane-3.1,bench_lane_msps,122.88
lane-3.1,cell_area_um2,4116.55
lane-3.1,core_area_um2,6126.66
lane-3.1,die_area_um2,6491.16
lane-3.1,excepted_endpoints,116
lane-3.1,exceptions,11
lane-3.1,hold_slack_ns,0.010265
lane-3.1,max_delays_ns,0.822
lane-3.1,period_ns,0.822
lane-3.1,power_mw,12.2022
lane-3.1,setup_slack_ns,0.052918
lane-3.1,synth_cells,19205
lane-3.1,timed_endpoints,23938
lane-3.1,wire_length_um,101467
lane-3.3,bench_lane_msps,122.88
lane-3.3,bench_lane_msps_grade,135.168
lane-3.3,cell_area_um2,4116.55
lane-3.3,core_area_um2,6126.66
lane-3.3,die_area_um2,6491.16
lane-3.3,excepted_endpoints,116
lane-3.3,exceptions,11
lane-3.3,hold_slack_ns,0.010265
lane-3.3,max_delays_ns,0.822
lane-3.3,period_ns,0.822
lane-3.3,power_mw,12.9658
lane-3.3,setup_slack_ns,0.052918
lane-3.3,synth_cells,19205
lane-3.3,timed_endpoints,23938
lane-3.3,wire_length_um,101467
lane-3.4,bench_lane_msps,122.88
lane-3.4,bench_lane_msps_grade,135.168
lane-3.4,cell_area_um2,4116.55
lane-3.4,core_area_um2,6126.66
lane-3.4,die_area_um2,6491.16
lane-3.4,excepted_endpoints,116
lane-3.4,exceptions,11
lane-3.4,hold_slack_ns,0.010265
lane-3.4,max_delays_ns,0.822
lane-3.4,period_ns,0.822
lane-3.4,power_mw,12.9658
lane-3.4,setup_slack_ns,0.052918
lane-3.4,synth_cells,19205
lane-3.4,timed_endpoints,23938
lane-3.4,wire_length_um,101467
