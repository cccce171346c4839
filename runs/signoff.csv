name,figure,value
syn_admit,bench_cycles,5910
syn_admit,bench_flood_end_ns,5272
syn_admit,bench_flood_per_kcycle,1000
syn_admit,bench_flood_start_ns,1954
syn_admit,bench_hot_others_latency_max,38
syn_admit,bench_latency_max,13
syn_admit,bench_mac_latency_max,37
syn_admit,bench_random_flood_per_kcycle,924
syn_admit,bench_shard_per_kcycle,500
syn_admit,cell_area_um2,6629.12
syn_admit,core_area_um2,195948
syn_admit,die_area_um2,290472
syn_admit,excepted_endpoints,300
syn_admit,exceptions,12
syn_admit,hold_slack_ns,0.013031
syn_admit,max_delays_ns,0.909
syn_admit,period_ns,0.909
syn_admit,power_mw,442.905
syn_admit,setup_slack_ns,0.058508
syn_admit,synth_cells,31563
syn_admit,timed_endpoints,55713
syn_admit,wire_length_um,649640
syn_admit_eco,bench_cycles,5910
syn_admit_eco,bench_flood_end_ns,5272
syn_admit_eco,bench_flood_per_kcycle,1000
syn_admit_eco,bench_flood_start_ns,1954
syn_admit_eco,bench_hot_others_latency_max,38
syn_admit_eco,bench_latency_max,13
syn_admit_eco,bench_mac_latency_max,37
syn_admit_eco,bench_random_flood_per_kcycle,924
syn_admit_eco,bench_shard_per_kcycle,500
syn_admit_eco,cell_area_um2,6629.57
syn_admit_eco,core_area_um2,195948
syn_admit_eco,die_area_um2,290472
syn_admit_eco,excepted_endpoints,300
syn_admit_eco,exceptions,12
syn_admit_eco,hold_slack_ns,0.013371
syn_admit_eco,max_delays_ns,0.909
syn_admit_eco,period_ns,0.909
syn_admit_eco,power_mw,444.654
syn_admit_eco,setup_slack_ns,0.056367
syn_admit_eco,synth_cells,31563
syn_admit_eco,timed_endpoints,55713
syn_admit_eco,wire_length_um,649674
syn_shard,bench_cycles,5910
syn_shard,bench_flood_end_ns,5272
syn_shard,bench_flood_per_kcycle,1000
syn_shard,bench_flood_start_ns,1954
syn_shard,bench_hot_others_latency_max,38
syn_shard,bench_latency_max,13
syn_shard,bench_mac_latency_max,37
syn_shard,bench_random_flood_per_kcycle,924
syn_shard,bench_shard_per_kcycle,500
syn_shard,cell_area_um2,5344.61
syn_shard,core_area_um2,27029.3
syn_shard,die_area_um2,27800
syn_shard,excepted_endpoints,268
syn_shard,exceptions,7
syn_shard,hold_slack_ns,0.010913
syn_shard,max_delays_ns,0.909
syn_shard,period_ns,0.909
syn_shard,power_mw,52.951
syn_shard,setup_slack_ns,0.063817
syn_shard,synth_cells,27148
syn_shard,timed_endpoints,45221
syn_shard,wire_length_um,282434
syn_shard_eco,bench_cycles,5910
syn_shard_eco,bench_flood_end_ns,5272
syn_shard_eco,bench_flood_per_kcycle,1000
syn_shard_eco,bench_flood_start_ns,1954
syn_shard_eco,bench_hot_others_latency_max,38
syn_shard_eco,bench_latency_max,13
syn_shard_eco,bench_mac_latency_max,37
syn_shard_eco,bench_random_flood_per_kcycle,924
syn_shard_eco,bench_shard_per_kcycle,500
syn_shard_eco,cell_area_um2,5344.59
syn_shard_eco,core_area_um2,27029.3
syn_shard_eco,die_area_um2,27800
syn_shard_eco,excepted_endpoints,268
syn_shard_eco,exceptions,7
syn_shard_eco,hold_slack_ns,0.01169
syn_shard_eco,max_delays_ns,0.909
syn_shard_eco,period_ns,0.909
syn_shard_eco,power_mw,53.103
syn_shard_eco,setup_slack_ns,0.056988
syn_shard_eco,synth_cells,27148
syn_shard_eco,timed_endpoints,45221
syn_shard_eco,wire_length_um,282430
