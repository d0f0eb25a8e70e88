name,figure,value
dfse,bench_latency_cycles,39
dfse,bench_symbols_per_cycle,100
dfse,cell_area_um2,3090.11
dfse,core_area_um2,48961.4
dfse,die_area_um2,314839
dfse,excepted_endpoints,0
dfse,exceptions,2
dfse,hold_slack_ns,0.009202
dfse,period_ns,0.941176
dfse,power_mw,459.649
dfse,setup_slack_ns,0.014832
dfse,synth_cells,5347
dfse,timed_endpoints,29027
dfse,wire_length_um,1.4495e+06
dfse_tile,cell_area_um2,9285.58
dfse_tile,core_area_um2,14913.4
dfse_tile,die_area_um2,15446.9
dfse_tile,excepted_endpoints,0
dfse_tile,exceptions,2
dfse_tile,hold_slack_ns,0.007917
dfse_tile,period_ns,0.941176
dfse_tile,power_mw,26.813
dfse_tile,setup_slack_ns,0.0305
dfse_tile,synth_cells,62911
dfse_tile,timed_endpoints,32812
dfse_tile,wire_length_um,341238
