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
syn_admit,cell_area_um2,6618.34
syn_admit,core_area_um2,196477
syn_admit,die_area_um2,291485
syn_admit,excepted_endpoints,300
syn_admit,exceptions,12
syn_admit,hold_slack_ns,0.013266
syn_admit,max_delays_ns,0.909
syn_admit,period_ns,0.909
syn_admit,power_mw,443.678
syn_admit,setup_slack_ns,0.057899
syn_admit,synth_cells,31601
syn_admit,timed_endpoints,55713
syn_admit,wire_length_um,647629
syn_admit_eco,bench_cycles,5910
syn_admit_eco,bench_flood_end_ns,5272
syn_admit_eco,bench_flood_per_kcycle,1000
syn_admit_eco,bench_flood_start_ns,1954
syn_admit_eco,bench_hot_others_latency_max,38
syn_admit_eco,bench_latency_max,13
syn_admit_eco,bench_mac_latency_max,37
syn_admit_eco,bench_random_flood_per_kcycle,924
syn_admit_eco,bench_shard_per_kcycle,500
syn_admit_eco,cell_area_um2,6618.61
syn_admit_eco,core_area_um2,196477
syn_admit_eco,die_area_um2,291485
syn_admit_eco,excepted_endpoints,300
syn_admit_eco,exceptions,12
syn_admit_eco,hold_slack_ns,0.012985
syn_admit_eco,max_delays_ns,0.909
syn_admit_eco,period_ns,0.909
syn_admit_eco,power_mw,445.453
syn_admit_eco,setup_slack_ns,0.058728
syn_admit_eco,synth_cells,31601
syn_admit_eco,timed_endpoints,55713
syn_admit_eco,wire_length_um,647646
syn_shard,bench_cycles,5910
syn_shard,bench_flood_end_ns,5272
syn_shard,bench_flood_per_kcycle,1000
syn_shard,bench_flood_start_ns,1954
syn_shard,bench_hot_others_latency_max,38
syn_shard,bench_latency_max,13
syn_shard,bench_mac_latency_max,37
syn_shard,bench_random_flood_per_kcycle,924
syn_shard,bench_shard_per_kcycle,500
syn_shard,cell_area_um2,5385.9
syn_shard,core_area_um2,27185.1
syn_shard,die_area_um2,27958.2
syn_shard,excepted_endpoints,268
syn_shard,exceptions,7
syn_shard,hold_slack_ns,0.007076
syn_shard,max_delays_ns,0.909
syn_shard,period_ns,0.909
syn_shard,power_mw,53.1193
syn_shard,setup_slack_ns,0.072546
syn_shard,synth_cells,27425
syn_shard,timed_endpoints,45582
syn_shard,wire_length_um,292642
syn_shard_eco,bench_cycles,5910
syn_shard_eco,bench_flood_end_ns,5272
syn_shard_eco,bench_flood_per_kcycle,1000
syn_shard_eco,bench_flood_start_ns,1954
syn_shard_eco,bench_hot_others_latency_max,38
syn_shard_eco,bench_latency_max,13
syn_shard_eco,bench_mac_latency_max,37
syn_shard_eco,bench_random_flood_per_kcycle,924
syn_shard_eco,bench_shard_per_kcycle,500
syn_shard_eco,cell_area_um2,5385.9
syn_shard_eco,core_area_um2,27185.1
syn_shard_eco,die_area_um2,27958.2
syn_shard_eco,excepted_endpoints,268
syn_shard_eco,exceptions,7
syn_shard_eco,hold_slack_ns,0.006977
syn_shard_eco,max_delays_ns,0.909
syn_shard_eco,period_ns,0.909
syn_shard_eco,power_mw,53.2778
syn_shard_eco,setup_slack_ns,0.062749
syn_shard_eco,synth_cells,27425
syn_shard_eco,timed_endpoints,45582
syn_shard_eco,wire_length_um,292642
