name,figure,value
warp_engine,bench_footprints_per_cycle,0.9672
warp_engine,bench_latency_cycles,15
warp_engine,cell_area_um2,3857.56
warp_engine,core_area_um2,14055.7
warp_engine,die_area_um2,14651.3
warp_engine,excepted_endpoints,258
warp_engine,exceptions,12
warp_engine,hold_slack_ns,0.00193
warp_engine,max_delays_ns,5
warp_engine,period_ns,1
warp_engine,power_mw,54.3601
warp_engine,setup_slack_ns,0.015804
warp_engine,standard_cell_power_mw,15.5444
warp_engine,synth_cells,22942
warp_engine,timed_endpoints,15710
warp_engine,wire_length_um,242735
warp_engine_1g2,bench_footprints_per_cycle,0.9672
warp_engine_1g2,bench_latency_cycles,15
warp_engine_1g2,cell_area_um2,3857.56
warp_engine_1g2,core_area_um2,14055.7
warp_engine_1g2,die_area_um2,14651.3
warp_engine_1g2,excepted_endpoints,387
warp_engine_1g2,exceptions,12
warp_engine_1g2,hold_slack_ns,0.00193
warp_engine_1g2,max_delays_ns,9.666
warp_engine_1g2,period_ns,0.833
warp_engine_1g2,power_mw,61.6412
warp_engine_1g2,setup_slack_ns,-0.147318
warp_engine_1g2,standard_cell_power_mw,18.493
warp_engine_1g2,synth_cells,22942
warp_engine_1g2,timed_endpoints,23573
warp_engine_1g2,wire_length_um,242735
