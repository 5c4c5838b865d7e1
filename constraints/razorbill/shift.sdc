# Scan shift

# The tester drives clk and link_clk from one 10 ns clock, so both clocks
# get the same period and edges and are timed together, lockup latches
# included
set core_period 10000
set link_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Test mode on, scan_en left free for shift and capture
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] tap.sdc]
