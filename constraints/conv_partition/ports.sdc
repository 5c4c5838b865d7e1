# Partition ports

# Drivers and loads of the top
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports. Each one is a register-to-register path between the
# levels, with the partition's register next to its pin and the top's at the
# spine center, up to 200 um away and loaded by all four partitions. The
# partition's side needs under 100 ps (clock to output or setup, one buffer
# and the wire to the pin), so it keeps 40% of the period for placement to
# pull the register toward its loads, and the top takes the other 60%.
set functional_share 0.60
set functional_inputs [get_ports {gather_req_* row_* cfg_* bist_sel bist_en bist_we bist_addr* bist_pattern* bist_cmp bist_clear}]
set functional_outputs [get_ports {gather_slice_* feat_* bist_fail*}]
set_input_delay {*}$outside -max [expr {$functional_share * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {$functional_share * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Reset. It is not registered at the pin and reaches every register with a
# synchronous reset through a buffer tree, so the partition keeps 60%.
set reset_share 0.40
set_input_delay {*}$outside -max [expr {$reset_share * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, unregistered, with the top's scan budget of 40% outside
set scan_share 0.40
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {$scan_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
