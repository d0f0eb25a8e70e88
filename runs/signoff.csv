name,figure,value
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
