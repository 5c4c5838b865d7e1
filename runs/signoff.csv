name,figure,value
conv_partition,bench_mac_lanes,64
conv_partition,bench_pair_cycles,16
conv_partition,cell_area_um2,5878.26
conv_partition,core_area_um2,37815.7
conv_partition,die_area_um2,39549.2
conv_partition,excepted_endpoints,72
conv_partition,exceptions,10
conv_partition,hold_slack_ns,0.009603
conv_partition,period_ns,0.741
conv_partition,power_mw,83.1684
conv_partition,setup_slack_ns,0.018882
conv_partition,synth_cells,35961
conv_partition,timed_endpoints,50760
conv_partition,wire_length_um,438098
razorbill,bench_config_stall_link_cycles,1190
razorbill,bench_ingest_events_per_kcycle,1000
razorbill,bench_mac_lanes,64
razorbill,bench_mbist_cycles,20607
razorbill,bench_pair_cycles,16
razorbill,cell_area_um2,5613.05
razorbill,core_area_um2,265441
razorbill,die_area_um2,267671
razorbill,excepted_endpoints,31134
razorbill,exceptions,36
razorbill,hold_slack_ns,0.011107
razorbill,max_delays_ns,30.741
razorbill,pair_cycle_lanes,1024
razorbill,period_ns,0.741
razorbill,power_mw,420.278
razorbill,setup_slack_ns,0.010662
razorbill,synth_cells,18416
razorbill,timed_endpoints,60104
razorbill,wire_length_um,681147
