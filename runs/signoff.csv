name,figure,value
pampero,bench_cycles_per_crossing,3
pampero,bench_latency_cycles,14
pampero,cell_area_um2,353102
pampero,core_area_um2,9.06454e+06
pampero,die_area_um2,9.11396e+06
pampero,excepted_endpoints,1974
pampero,exceptions,13
pampero,hold_slack_ns,0.090055
pampero,max_delays_ns,24.999
pampero,period_ns,8.333
pampero,power_mw,97.5284
pampero,setup_slack_ns,0.614097
pampero,synth_cells,13418
pampero,timed_endpoints,16301
pampero,wire_length_um,3.71005e+06
sector,bench_cycles_per_crossing,3
sector,bench_latency_cycles,14
sector,cell_area_um2,524942
sector,core_area_um2,1.61591e+06
sector,die_area_um2,1.63909e+06
sector,excepted_endpoints,138
sector,exceptions,10
sector,hold_slack_ns,0.073386
sector,max_delays_ns,16.666
sector,period_ns,8.333
sector,power_mw,20.71
sector,setup_slack_ns,0.230837
sector,synth_cells,21342
sector,timed_endpoints,25204
sector,wire_length_um,2.49412e+06
