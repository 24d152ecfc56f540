name,figure,value
sts,bench_cycles,390889
sts,bench_feed_busy_pct,99.91
sts,bench_tile_gap_cycles,0
sts,cell_area_um2,9165.64
sts,core_area_um2,41887.8
sts,die_area_um2,43782
sts,excepted_endpoints,4604
sts,exceptions,17
sts,hold_slack_ns,0.015886
sts,max_delays_ns,2
sts,period_ns,1
sts,power_mw,67.541
sts,setup_slack_ns,0.04995
sts,synth_cells,53337
sts,timed_endpoints,48454
sts,wire_length_um,582506
