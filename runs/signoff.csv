name,figure,value
conv_partition,bench_dense_end_ns,18107.1
conv_partition,bench_dense_start_ns,14581
conv_partition,bench_mac_lanes,64
conv_partition,bench_mbist_end_ns,15197.2
conv_partition,bench_mbist_start_ns,19.637
conv_partition,bench_pair_cycles,16
conv_partition,cell_area_um2,5870.39
conv_partition,core_area_um2,36937.7
conv_partition,die_area_um2,38654.9
conv_partition,excepted_endpoints,72
conv_partition,exceptions,10
conv_partition,hold_slack_ns,0.005957
conv_partition,period_ns,0.741
conv_partition,power_mw,96.7904
conv_partition,setup_slack_ns,0.03224
conv_partition,synth_cells,35961
conv_partition,timed_endpoints,50760
conv_partition,wire_length_um,441717
razorbill,bench_config_stall_link_cycles,1190
razorbill,bench_dense_end_ns,78921.3
razorbill,bench_dense_start_ns,33364.4
razorbill,bench_ingest_events_per_kcycle,1000
razorbill,bench_mac_lanes,64
razorbill,bench_mbist_cycles,20607
razorbill,bench_mbist_end_ns,25890
razorbill,bench_mbist_start_ns,10740
razorbill,bench_pair_cycles,16
razorbill,cell_area_um2,5535.81
razorbill,core_area_um2,261425
razorbill,die_area_um2,263639
razorbill,excepted_endpoints,31134
razorbill,exceptions,36
razorbill,hold_slack_ns,0.005881
razorbill,max_delays_ns,30.741
razorbill,pair_cycle_lanes,1024
razorbill,period_ns,0.741
razorbill,power_mw,475.48
razorbill,setup_slack_ns,0.031233
razorbill,synth_cells,18350
razorbill,timed_endpoints,60104
razorbill,wire_length_um,683310
