name,figure,value
dedup_port,bench_lookups_per_kcycle,1000
dedup_port,bench_port_stall_cycles,0
dedup_port,cell_area_um2,5051.08
dedup_port,core_area_um2,7455.75
dedup_port,die_area_um2,8225.1
dedup_port,excepted_endpoints,304
dedup_port,exceptions,22
dedup_port,hold_slack_ns,0.011794
dedup_port,max_delays_ns,13.1437
dedup_port,period_ns,0.6779
dedup_port,power_mw,31.6417
dedup_port,setup_slack_ns,0.050889
dedup_port,synth_cells,26819
dedup_port,timed_endpoints,17610
dedup_port,wire_length_um,299414
dedup_top,bench_lookups_per_kcycle,1000
dedup_top,bench_port_stall_cycles,0
dedup_top,cell_area_um2,8692.61
dedup_top,core_area_um2,85393.1
dedup_top,die_area_um2,126128
dedup_top,excepted_endpoints,310
dedup_top,exceptions,14
dedup_top,hold_slack_ns,-0.144198
dedup_top,max_delays_ns,12.0337
dedup_top,period_ns,0.6779
dedup_top,power_mw,481.123
dedup_top,setup_slack_ns,0.037775
dedup_top,synth_cells,32208
dedup_top,timed_endpoints,56882
dedup_top,wire_length_um,887288
