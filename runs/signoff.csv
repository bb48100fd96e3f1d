name,figure,value
freshet_partition,bench_mac_lanes,2
freshet_partition,bench_slot_cycles,53449
freshet_partition,bench_slot_period,66201
freshet_partition,cell_area_um2,5483.23
freshet_partition,core_area_um2,19340.8
freshet_partition,die_area_um2,19948.7
freshet_partition,die_aspect_ratio,1.19565
freshet_partition,excepted_endpoints,0
freshet_partition,exceptions,2
freshet_partition,hold_slack_ns,0.004629
freshet_partition,period_ns,1
freshet_partition,power_mw,30.637
freshet_partition,setup_slack_ns,0.040692
freshet_partition,synth_cells,40550
freshet_partition,timed_endpoints,37208
freshet_partition,wire_length_um,194046
freshet_top,bench_mac_lanes,2
freshet_top,bench_slot_cycles,53449
freshet_top,bench_slot_period,66201
freshet_top,cell_area_um2,5543.49
freshet_top,core_area_um2,190543
freshet_top,die_area_um2,199778
freshet_top,excepted_endpoints,632
freshet_top,exceptions,17
freshet_top,hold_slack_ns,0.002935
freshet_top,lane_slot_cycles,35632.7
freshet_top,max_delays_ns,1
freshet_top,period_ns,1
freshet_top,power_mw,258.991
freshet_top,setup_slack_ns,0.007882
freshet_top,synth_cells,26646
freshet_top,timed_endpoints,69420
freshet_top,wire_length_um,408691
freshet_top_eco1,bench_mac_lanes,2
freshet_top_eco1,bench_slot_cycles,53449
freshet_top_eco1,bench_slot_period,66201
freshet_top_eco1,cell_area_um2,5796.42
freshet_top_eco1,core_area_um2,190543
freshet_top_eco1,die_area_um2,199778
freshet_top_eco1,excepted_endpoints,734
freshet_top_eco1,exceptions,17
freshet_top_eco1,hold_slack_ns,0.000527
freshet_top_eco1,lane_slot_cycles,35632.7
freshet_top_eco1,max_delays_ns,1
freshet_top_eco1,period_ns,1
freshet_top_eco1,power_mw,260.077
freshet_top_eco1,setup_slack_ns,0.006023
freshet_top_eco1,synth_cells,26668
freshet_top_eco1,timed_endpoints,69420
freshet_top_eco1,wire_length_um,525188
