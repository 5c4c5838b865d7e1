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
