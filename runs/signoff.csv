name,figure,value
dfse,bench_latency_cycles,39
dfse,bench_symbols_per_cycle,100
dfse,cell_area_um2,2994.48
dfse,core_area_um2,46566.2
dfse,die_area_um2,286856
dfse,excepted_endpoints,0
dfse,exceptions,2
dfse,hold_slack_ns,0.002181
dfse,period_ns,0.941176
dfse,power_mw,398.278
dfse,setup_slack_ns,0.008729
dfse,synth_cells,5353
dfse,timed_endpoints,29027
dfse,wire_length_um,1.40122e+06
dfse_tile,cell_area_um2,8224.62
dfse_tile,core_area_um2,13400.2
dfse_tile,die_area_um2,13906.2
dfse_tile,excepted_endpoints,0
dfse_tile,exceptions,2
dfse_tile,hold_slack_ns,0.007769
dfse_tile,period_ns,0.941176
dfse_tile,power_mw,23.0668
dfse_tile,setup_slack_ns,0.026403
dfse_tile,synth_cells,52995
dfse_tile,timed_endpoints,32812
dfse_tile,wire_length_um,285082
