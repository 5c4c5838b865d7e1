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

# With scan_en free this mode also times the capture pulses at 10 ns. In
# capture each of clk and link_clk is pulsed on its own (specification,
# Clocks, resets and modes), so the functional crossings between them keep the
# bounds and hold exceptions of the other modes. The chains cross between
# the two only at lockup latches, which these exceptions do not name.
source [file join [file dirname [info script]] ingress.sdc]
