name,figure,value
txp_tile,bench_latency_cycles,25
txp_tile,cell_area_um2,3774.47
txp_tile,core_area_um2,5837.83
txp_tile,die_area_um2,5971.28
txp_tile,excepted_endpoints,0
txp_tile,exceptions,1
txp_tile,hold_slack_ns,0.007038
txp_tile,period_ns,0.943
txp_tile,power_mw,9.00594
txp_tile,setup_slack_ns,0.054629
txp_tile,synth_cells,19323
txp_tile,timed_endpoints,24295
txp_tile,wire_length_um,184029
txp_tile_eco,bench_latency_cycles,25
txp_tile_eco,cell_area_um2,3774.47
txp_tile_eco,core_area_um2,5837.83
txp_tile_eco,die_area_um2,5971.28
txp_tile_eco,excepted_endpoints,0
txp_tile_eco,exceptions,1
txp_tile_eco,hold_slack_ns,0.007038
txp_tile_eco,period_ns,0.943
txp_tile_eco,power_mw,9.00555
txp_tile_eco,setup_slack_ns,0.054629
txp_tile_eco,synth_cells,19285
txp_tile_eco,timed_endpoints,24295
txp_tile_eco,wire_length_um,184085
txp_top,bench_latency_cycles,28
txp_top,bench_latency_spread_cycles,0
txp_top,bench_tracks_per_kcycle,2000
txp_top,cell_area_um2,2257.54
txp_top,core_area_um2,21192.6
txp_top,die_area_um2,125894
txp_top,excepted_endpoints,268
txp_top,exceptions,16
txp_top,hold_slack_ns,0.009926
txp_top,max_delays_ns,0.943
txp_top,period_ns,0.943
txp_top,power_mw,149.972
txp_top,setup_slack_ns,0.045906
txp_top,synth_cells,9896
txp_top,timed_endpoints,23604
txp_top,wire_length_um,677814
txp_top_eco,bench_latency_cycles,28
txp_top_eco,bench_latency_spread_cycles,0
txp_top_eco,bench_tracks_per_kcycle,2000
txp_top_eco,cell_area_um2,2257.54
txp_top_eco,core_area_um2,21192.6
txp_top_eco,die_area_um2,125894
txp_top_eco,excepted_endpoints,268
txp_top_eco,exceptions,16
txp_top_eco,hold_slack_ns,0.009926
txp_top_eco,max_delays_ns,0.943
txp_top_eco,period_ns,0.943
txp_top_eco,power_mw,149.964
txp_top_eco,setup_slack_ns,0.045906
txp_top_eco,synth_cells,9896
txp_top_eco,timed_endpoints,23604
txp_top_eco,wire_length_um,677814
