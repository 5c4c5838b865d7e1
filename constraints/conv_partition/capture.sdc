# At-speed capture

set period 741
source [file join [file dirname [info script]] clock.sdc]

# Launch and capture with the chains closed
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# The tester drives scan_in and strobes scan_out only while shifting at
# 10 ns, so these ports have no at-speed paths
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
