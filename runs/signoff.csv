name,figure,value
dfse,bench_latency_cycles,39
dfse,bench_symbols_per_cycle,100
dfse,cell_area_um2,3040.03
dfse,core_area_um2,48961.4
dfse,die_area_um2,314839
dfse,excepted_endpoints,0
dfse,exceptions,2
dfse,hold_slack_ns,0.008957
dfse,period_ns,0.941176
dfse,power_mw,467.685
dfse,setup_slack_ns,0.000818
dfse,synth_cells,5321
dfse,timed_endpoints,29023
dfse,wire_length_um,1.44696e+06
dfse_tile,cell_area_um2,9224.14
dfse_tile,core_area_um2,14913.4
dfse_tile,die_area_um2,15446.9
dfse_tile,excepted_endpoints,0
dfse_tile,exceptions,2
dfse_tile,hold_slack_ns,0.007637
dfse_tile,period_ns,0.941176
dfse_tile,power_mw,27.3457
dfse_tile,setup_slack_ns,0.023783
dfse_tile,synth_cells,61700
dfse_tile,timed_endpoints,32820
dfse_tile,wire_length_um,335294
