# Scan shift

set period 10000
source [file join [file dirname [info script]] clock.sdc]

# Test mode on, and scan_en free, so that both shift and capture paths are
# timed at the shift clock
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
