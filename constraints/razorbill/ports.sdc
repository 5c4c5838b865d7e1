# Razorbill ports

# Drivers and loads of the neighboring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Event link
set link_outside [at_mean_arrival link_clk]
set event_inputs [get_ports {ev_valid ev_data*}]
set_input_delay {*}$link_outside -max 1100 $event_inputs
set_input_delay {*}$link_outside -min 0 $event_inputs
set_output_delay {*}$link_outside -max 1100 [get_ports ev_ready]
set_output_delay {*}$link_outside -min 0 [get_ports ev_ready]

# Output stream
set core_outside [at_mean_arrival clk]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core_outside -max 330 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 370 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# TAP, 40% of the test clock period on each side
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# Scan ports, 40% of the core period on each side. Only shift uses them, and
# the at-speed modes cut their paths.
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets. rst_n and link_rst_n are asserted asynchronously and each reaches
# the synchronizers of both clk and link_clk, so they are bounded by the
# core period from the pin, and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n link_rst_n}]
set_false_path -hold -from [get_ports {rst_n link_rst_n}]
# trst_n clears the TAP registers asynchronously, so it is bounded by the
# test clock period from the pin, and has no hold check.
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
