name,figure,value
dedup_port,bench_lookups_per_kcycle,1000
dedup_port,bench_port_stall_cycles,0
dedup_port,cell_area_um2,5130.35
dedup_port,core_area_um2,7455.75
dedup_port,die_area_um2,8225.1
dedup_port,excepted_endpoints,314
dedup_port,exceptions,21
dedup_port,hold_slack_ns,0.015101
dedup_port,max_delays_ns,13.1437
dedup_port,period_ns,0.6779
dedup_port,power_mw,31.5054
dedup_port,setup_slack_ns,0.046772
dedup_port,synth_cells,26797
dedup_port,timed_endpoints,22146
dedup_port,wire_length_um,288742
dedup_port-eco,bench_lookups_per_kcycle,1000
dedup_port-eco,bench_port_stall_cycles,0
dedup_port-eco,cell_area_um2,5052.47
dedup_port-eco,core_area_um2,7455.75
dedup_port-eco,die_area_um2,8225.1
dedup_port-eco,excepted_endpoints,314
dedup_port-eco,exceptions,22
dedup_port-eco,hold_slack_ns,0.011906
dedup_port-eco,max_delays_ns,13.1437
dedup_port-eco,period_ns,0.6779
dedup_port-eco,power_mw,31.6462
dedup_port-eco,setup_slack_ns,0.043942
dedup_port-eco,synth_cells,26833
dedup_port-eco,timed_endpoints,17622
dedup_port-eco,wire_length_um,300005
dedup_port-metal,bench_lookups_per_kcycle,1000
dedup_port-metal,bench_port_stall_cycles,0
dedup_port-metal,cell_area_um2,5138.02
dedup_port-metal,core_area_um2,7455.75
dedup_port-metal,die_area_um2,8225.1
dedup_port-metal,excepted_endpoints,314
dedup_port-metal,exceptions,22
dedup_port-metal,hold_slack_ns,0.012021
dedup_port-metal,max_delays_ns,13.1437
dedup_port-metal,period_ns,0.6779
dedup_port-metal,power_mw,31.655
dedup_port-metal,setup_slack_ns,0.038541
dedup_port-metal,synth_cells,26847
dedup_port-metal,timed_endpoints,17622
dedup_port-metal,wire_length_um,301553
dedup_port-spares,bench_lookups_per_kcycle,1000
dedup_port-spares,bench_port_stall_cycles,0
dedup_port-spares,cell_area_um2,5138.02
dedup_port-spares,core_area_um2,7455.75
dedup_port-spares,die_area_um2,8225.1
dedup_port-spares,excepted_endpoints,314
dedup_port-spares,exceptions,22
dedup_port-spares,hold_slack_ns,0.01171
dedup_port-spares,max_delays_ns,13.1437
dedup_port-spares,period_ns,0.6779
dedup_port-spares,power_mw,31.6526
dedup_port-spares,setup_slack_ns,0.043921
dedup_port-spares,synth_cells,26833
dedup_port-spares,timed_endpoints,17622
dedup_port-spares,wire_length_um,301188
dedup_top,bench_lookups_per_kcycle,1000
dedup_top,bench_port_stall_cycles,0
dedup_top,cell_area_um2,9205.07
dedup_top,core_area_um2,47664
dedup_top,die_area_um2,88026.8
dedup_top,excepted_endpoints,324
dedup_top,exceptions,13
dedup_top,hold_slack_ns,-0.13017
dedup_top,max_delays_ns,12.0337
dedup_top,period_ns,0.6779
dedup_top,power_mw,481.934
dedup_top,setup_slack_ns,0.019964
dedup_top,synth_cells,33318
dedup_top,timed_endpoints,68440
dedup_top,wire_length_um,940297
dedup_top-compact,bench_lookups_per_kcycle,1000
dedup_top-compact,bench_port_stall_cycles,0
dedup_top-compact,cell_area_um2,8522.39
dedup_top-compact,core_area_um2,47664
dedup_top-compact,die_area_um2,88026.8
dedup_top-compact,excepted_endpoints,324
dedup_top-compact,exceptions,14
dedup_top-compact,hold_slack_ns,-0.149212
dedup_top-compact,max_delays_ns,12.0337
dedup_top-compact,period_ns,0.6779
dedup_top-compact,power_mw,481.85
dedup_top-compact,setup_slack_ns,0.03304
dedup_top-compact,synth_cells,32231
dedup_top-compact,timed_endpoints,56864
dedup_top-compact,wire_length_um,880669
dedup_top-eco,bench_lookups_per_kcycle,1000
dedup_top-eco,bench_port_stall_cycles,0
dedup_top-eco,cell_area_um2,8695.09
dedup_top-eco,core_area_um2,85393.1
dedup_top-eco,die_area_um2,126128
dedup_top-eco,excepted_endpoints,324
dedup_top-eco,exceptions,14
dedup_top-eco,hold_slack_ns,-0.144194
dedup_top-eco,max_delays_ns,12.0337
dedup_top-eco,period_ns,0.6779
dedup_top-eco,power_mw,481.144
dedup_top-eco,setup_slack_ns,0.03777
dedup_top-eco,synth_cells,32223
dedup_top-eco,timed_endpoints,56896
dedup_top-eco,wire_length_um,887678
dedup_top-metal,bench_lookups_per_kcycle,1000
dedup_top-metal,bench_port_stall_cycles,0
dedup_top-metal,cell_area_um2,8701.85
dedup_top-metal,core_area_um2,47664
dedup_top-metal,die_area_um2,88026.8
dedup_top-metal,excepted_endpoints,324
dedup_top-metal,exceptions,14
dedup_top-metal,hold_slack_ns,-0.149678
dedup_top-metal,max_delays_ns,12.0337
dedup_top-metal,period_ns,0.6779
dedup_top-metal,power_mw,481.903
dedup_top-metal,setup_slack_ns,-0.326418
dedup_top-metal,synth_cells,32195
dedup_top-metal,timed_endpoints,56864
dedup_top-metal,wire_length_um,884756
dedup_top-spares,bench_lookups_per_kcycle,1000
dedup_top-spares,bench_port_stall_cycles,0
dedup_top-spares,cell_area_um2,8701.85
dedup_top-spares,core_area_um2,47664
dedup_top-spares,die_area_um2,88026.8
dedup_top-spares,excepted_endpoints,324
dedup_top-spares,exceptions,14
dedup_top-spares,hold_slack_ns,-0.149678
dedup_top-spares,max_delays_ns,12.0337
dedup_top-spares,period_ns,0.6779
dedup_top-spares,power_mw,481.878
dedup_top-spares,setup_slack_ns,0.032876
dedup_top-spares,synth_cells,32231
dedup_top-spares,timed_endpoints,56864
dedup_top-spares,wire_length_um,881658
