name,figure,value
aoe_slice,bench_latency_cycles,7
aoe_slice,bench_lookups_per_cycle,4
aoe_slice,bench_write_bytes_per_cycle,64
aoe_slice,cell_area_um2,4255.2
aoe_slice,core_area_um2,7816.12
aoe_slice,die_area_um2,8010.09
aoe_slice,excepted_endpoints,0
aoe_slice,exceptions,2
aoe_slice,hold_slack_ns,0.006874
aoe_slice,period_ns,0.941
aoe_slice,power_mw,61.7436
aoe_slice,setup_slack_ns,0.010483
aoe_slice,synth_cells,19830
aoe_slice,timed_endpoints,24854
aoe_slice,wire_length_um,163256
aoe_top,bench_latency_cycles,7
aoe_top,bench_lookups_per_cycle,4
aoe_top,bench_write_bytes_per_cycle,64
aoe_top,cell_area_um2,10325.4
aoe_top,core_area_um2,57186.8
aoe_top,die_area_um2,57729.1
aoe_top,excepted_endpoints,244
aoe_top,exceptions,10
aoe_top,hold_slack_ns,0.002706
aoe_top,max_delays_ns,0.941
aoe_top,period_ns,0.941
aoe_top,power_mw,367.402
aoe_top,setup_slack_ns,0.003914
aoe_top,synth_cells,47295
aoe_top,timed_endpoints,55910
aoe_top,wire_length_um,787788
