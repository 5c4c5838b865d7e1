# Netlist of a layout stage

read_db $::env(DATABASE)

# Leave out the cells without logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
