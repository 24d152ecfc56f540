name,figure,value
sts,bench_cycles,391096
sts,bench_feed_busy_pct,100
sts,bench_tile_gap_cycles,0
sts,cell_area_um2,8232.16
sts,core_area_um2,40646.7
sts,die_area_um2,43147.5
sts,excepted_endpoints,4620
sts,exceptions,17
sts,hold_slack_ns,0.017161
sts,max_delays_ns,2
sts,period_ns,1
sts,power_mw,45.7033
sts,setup_slack_ns,0.102167
sts,synth_cells,45208
sts,timed_endpoints,49260
sts,wire_length_um,576959
sts-eco,bench_cycles,390889
sts-eco,bench_feed_busy_pct,99.91
sts-eco,bench_tile_gap_cycles,0
sts-eco,cell_area_um2,8120.14
sts-eco,core_area_um2,40646.7
sts-eco,die_area_um2,42512.9
sts-eco,excepted_endpoints,4620
sts-eco,exceptions,17
sts-eco,hold_slack_ns,0.015316
sts-eco,max_delays_ns,2
sts-eco,period_ns,1
sts-eco,power_mw,45.4434
sts-eco,setup_slack_ns,0.095653
sts-eco,synth_cells,44800
sts-eco,timed_endpoints,49032
sts-eco,wire_length_um,578255
