# Ingress FIFO crossings

# Where link_clk and clk run apart, every crossing between them is bounded
# by the core period from launch to capture, clock latencies left out, and
# has no hold check, because a synchronizer or a held word takes it.

# Write pointer, Gray coded, into the core synchronizers
set write_pointer_sync [get_pins {u_ingress.g_write_sync*.u_sync.stage_q[0]*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks link_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks link_clk] -to $write_pointer_sync

# Read pointer, Gray coded, into the link synchronizers
set read_pointer_sync [get_pins {u_ingress.g_read_sync*.u_sync.stage_q[0]*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# FIFO words, written on link_clk and held until their pointer has crossed
set fifo_words [get_cells {u_ingress.entry_q*}]
set_max_delay -ignore_clock_latency $core_period -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# Core ready, the end of the core reset and start-up clear, into the link
# synchronizer
set ready_sync [get_pins {u_ingress.u_ready_sync.stage_q[0]*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $ready_sync
set_false_path -hold -from [get_clocks clk] -to $ready_sync
