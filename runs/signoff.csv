name,figure,value
warp_engine,bench_footprints_per_cycle,0.9672
warp_engine,bench_latency_cycles,15
warp_engine,cell_area_um2,3805.9
warp_engine,core_area_um2,14055.7
warp_engine,die_area_um2,14651.3
warp_engine,excepted_endpoints,252
warp_engine,exceptions,10
warp_engine,hold_slack_ns,0.004329
warp_engine,max_delays_ns,1
warp_engine,period_ns,1
warp_engine,power_mw,54.2278
warp_engine,setup_slack_ns,0.012339
warp_engine,standard_cell_power_mw,15.4079
warp_engine,synth_cells,22982
warp_engine,timed_endpoints,15694
warp_engine,wire_length_um,238803
