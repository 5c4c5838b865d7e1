# Memory test

set period 741
source [file join [file dirname [info script]] clock.sdc]

# No shift during a memory test
set_case_analysis 0 [get_ports scan_en]
# The partition's registered memory test select stays 1 for the whole run,
# so every wrapper takes the command path. The register holds it on QN.
set_case_analysis 0 [get_pins {u_control.command_sel_q*/QN}]

source [file join [file dirname [info script]] ports.sdc]

# The tester drives scan_in and strobes scan_out only while shifting at
# 10 ns, so these ports have no at-speed paths
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
