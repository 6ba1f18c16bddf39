name,figure,value
warp_engine,bench_footprints_per_cycle,0.9672
warp_engine,bench_latency_cycles,15
warp_engine,cell_area_um2,3750.91
warp_engine,core_area_um2,14055.7
warp_engine,die_area_um2,14651.3
warp_engine,excepted_endpoints,252
warp_engine,exceptions,10
warp_engine,hold_slack_ns,0.000825
warp_engine,max_delays_ns,1
warp_engine,period_ns,1
warp_engine,power_mw,56.2409
warp_engine,setup_slack_ns,0.00735
warp_engine,synth_cells,23045
warp_engine,timed_endpoints,15594
warp_engine,wire_length_um,238398
