name,figure,value
dedup_port,bench_lookups_per_kcycle,1000
dedup_port,bench_port_stall_cycles,0
dedup_port,cell_area_um2,4994.71
dedup_port,core_area_um2,7455.75
dedup_port,die_area_um2,8225.1
dedup_port,excepted_endpoints,304
dedup_port,exceptions,22
dedup_port,hold_slack_ns,0.010158
dedup_port,max_delays_ns,13.1437
dedup_port,period_ns,0.6779
dedup_port,power_mw,31.5552
dedup_port,setup_slack_ns,0.081136
dedup_port,synth_cells,26819
dedup_port,timed_endpoints,17610
dedup_port,wire_length_um,292947
