name,figure,value
txp_tile,bench_latency_cycles,25
txp_tile,cell_area_um2,3836.42
txp_tile,core_area_um2,5837.83
txp_tile,die_area_um2,5971.28
txp_tile,excepted_endpoints,0
txp_tile,exceptions,1
txp_tile,hold_slack_ns,0.006293
txp_tile,period_ns,0.943
txp_tile,power_mw,10.1162
txp_tile,setup_slack_ns,0.039065
txp_tile,synth_cells,18955
txp_tile,timed_endpoints,24292
txp_tile,wire_length_um,185816
