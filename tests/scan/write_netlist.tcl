# Netlist of a level's layout stage (SCAN_STAGE)

source flow/common/session.tcl
open_stage $::env(SCAN_STAGE)

# Leave out the taps and fillers, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
