# Memory test

set core_period 741
set link_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# Memory test under TAP control, with the scan inputs held inactive
set_case_analysis 0 [get_ports test_mode]
# No shift outside the scan modes
set_case_analysis 0 [get_ports scan_en]

# The select of the memory test path is 1 for the whole run, in the
# controller and in the stage in front of the top memories. Both registers
# drive it from an inverted output once mapped, so the value follows the
# pin's name.
foreach pin [get_pins -of_objects [get_cells {u_mbist.sel_q* command_sel_q*}] -filter "direction == output"] {
  # Test path selected at the register output
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] ingress.sdc]
source [file join [file dirname [info script]] tap.sdc]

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
