name,figure,value
kmb_join,bench_chunk_cycles,3842
kmb_join,cell_area_um2,10459.2
kmb_join,core_area_um2,25193.8
kmb_join,die_area_um2,26320.5
kmb_join,excepted_endpoints,0
kmb_join,exceptions,2
kmb_join,hold_slack_ns,0.005616
kmb_join,period_ns,0.909
kmb_join,power_mw,84.6467
kmb_join,setup_slack_ns,0.01457
kmb_join,synth_cells,53162
kmb_join,timed_endpoints,57362
kmb_join,wire_length_um,650229
kmb_join_revb,bench_chunk_cycles,3842
kmb_join_revb,cell_area_um2,10459.2
kmb_join_revb,core_area_um2,25193.8
kmb_join_revb,die_area_um2,26320.5
kmb_join_revb,excepted_endpoints,0
kmb_join_revb,exceptions,2
kmb_join_revb,hold_slack_ns,0.005616
kmb_join_revb,period_ns,0.909
kmb_join_revb,power_mw,84.2637
kmb_join_revb,setup_slack_ns,0.01457
kmb_join_revb,synth_cells,53051
kmb_join_revb,timed_endpoints,57362
kmb_join_revb,wire_length_um,650241
kmb_top,bench_chunk_cycles,3842
kmb_top,cell_area_um2,13433.8
kmb_top,core_area_um2,206121
kmb_top,die_area_um2,208904
kmb_top,excepted_endpoints,34956
kmb_top,exceptions,15
kmb_top,hold_slack_ns,0.006148
kmb_top,max_delays_ns,10.909
kmb_top,period_ns,0.909
kmb_top,power_mw,417.695
kmb_top,setup_slack_ns,0.008038
kmb_top,synth_cells,62643
kmb_top,timed_endpoints,92431
kmb_top,wire_length_um,940775
kmb_top_revb,bench_chunk_cycles,3842
kmb_top_revb,cell_area_um2,13433.8
kmb_top_revb,core_area_um2,206121
kmb_top_revb,die_area_um2,208904
kmb_top_revb,excepted_endpoints,34978
kmb_top_revb,exceptions,15
kmb_top_revb,hold_slack_ns,0.006087
kmb_top_revb,max_delays_ns,10.909
kmb_top_revb,period_ns,0.909
kmb_top_revb,power_mw,416.172
kmb_top_revb,setup_slack_ns,0.008038
kmb_top_revb,synth_cells,62571
kmb_top_revb,timed_endpoints,92466
kmb_top_revb,wire_length_um,941536
