# At-speed capture

set core_period 741
set link_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# Test mode on for the launch and capture pulses
set_case_analysis 1 [get_ports test_mode]
# Launch and capture with the chains closed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] ingress.sdc]
source [file join [file dirname [info script]] tap.sdc]

# scan_out is strobed only while shifting
set_false_path -to [get_ports scan_out*]

# With scan_en held at 0 no scan flip-flop selects its scan input, so the
# scan data pins have no at-speed paths. The chains cross between link_clk
# and clk at their lockup latches and from their scan_in ports, so these
# paths keep the crossings' bound of one core period and lose only their
# hold check. The chains are stitched in the layout, so the netlist of
# synthesis has no scan data pin yet.
# The scan select proof (make scan-select-proof) shows from every scan
# cell's Liberty function that SI is ignored while SE is 0.
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins]} {
  # Bound the scan data like a crossing
  set_max_delay -ignore_clock_latency $core_period -to $scan_data_pins
  # The tester drives scan_in only while shifting at 10 ns, so a path from
  # it keeps a bound of the shift period. Its input budget counts from the
  # mean clock arrival, which the latency-free core period cannot hold once
  # the tree is built.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to $scan_data_pins
  # No hold check on unselected scan data
  set_false_path -hold -to $scan_data_pins
}
