# TAP crossings

# tck runs apart from clk in every mode, so each crossing between them is
# bounded by the core period of the mode from launch to capture, clock
# latencies left out, and has no hold check.

# Memory test request into the core synchronizer
set request_sync [get_pins {u_mbist.u_request_sync.stage_q[0]*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to $request_sync
set_false_path -hold -from [get_clocks tck] -to $request_sync

# Memory test done into the TAP synchronizer
set done_sync [get_pins {u_tap.u_done_sync.stage_q[0]*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# Fail flags, held static from done on, into the status register
set status_register [get_pins {u_tap.dr_shift_q*/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $status_register
set_false_path -hold -from [get_clocks clk] -to $status_register
