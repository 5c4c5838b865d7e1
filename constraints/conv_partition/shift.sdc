# Scan shift

set period 10000
source [file join [file dirname [info script]] clock.sdc]

# scan_en free, so that both shift and capture paths are timed at the shift
# clock. The partition has no test_mode of its own: the top gates the scan
# outputs with it.

source [file join [file dirname [info script]] ports.sdc]
