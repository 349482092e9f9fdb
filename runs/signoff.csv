name,figure,value
txp_tile,bench_latency_cycles,25
txp_tile,cell_area_um2,3758.3
txp_tile,core_area_um2,5837.83
txp_tile,die_area_um2,5971.28
txp_tile,excepted_endpoints,0
txp_tile,exceptions,1
txp_tile,hold_slack_ns,0.008351
txp_tile,period_ns,0.943
txp_tile,power_mw,9.03542
txp_tile,setup_slack_ns,0.050889
txp_tile,synth_cells,19323
txp_tile,timed_endpoints,24295
txp_tile,wire_length_um,184333
txp_top,bench_latency_cycles,28
txp_top,bench_latency_spread_cycles,0
txp_top,bench_tracks_per_kcycle,2000
txp_top,cell_area_um2,2234.36
txp_top,core_area_um2,21192.6
txp_top,die_area_um2,125894
txp_top,excepted_endpoints,268
txp_top,exceptions,16
txp_top,hold_slack_ns,0.008358
txp_top,max_delays_ns,0.943
txp_top,period_ns,0.943
txp_top,power_mw,150.414
txp_top,setup_slack_ns,0.031946
txp_top,synth_cells,9882
txp_top,timed_endpoints,23604
txp_top,wire_length_um,688828
