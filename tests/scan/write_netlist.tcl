# Netlist of a placed level

source flow/common/session.tcl
open_stage 6_place

# Leave out the taps and fillers, which have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: $::env(NETLIST)"
