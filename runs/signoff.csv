name,figure,value
pampero,bench_cycles_per_crossing,3
pampero,bench_latency_cycles,14
pampero,cell_area_um2,353543
pampero,core_area_um2,9.06454e+06
pampero,die_area_um2,9.11396e+06
pampero,excepted_endpoints,2028
pampero,exceptions,13
pampero,hold_slack_ns,0.052772
pampero,max_delays_ns,24.999
pampero,period_ns,8.333
pampero,power_mw,98.118
pampero,setup_slack_ns,0.585278
pampero,synth_cells,13551
pampero,timed_endpoints,16304
pampero,wire_length_um,3.72987e+06
sector,bench_cycles_per_crossing,3
sector,bench_latency_cycles,14
sector,cell_area_um2,505579
sector,core_area_um2,1.61591e+06
sector,die_area_um2,1.63909e+06
sector,excepted_endpoints,138
sector,exceptions,10
sector,hold_slack_ns,0.078629
sector,max_delays_ns,16.666
sector,period_ns,8.333
sector,power_mw,20.7981
sector,setup_slack_ns,0.208946
sector,synth_cells,20895
sector,timed_endpoints,23689
sector,wire_length_um,2.58082e+06
