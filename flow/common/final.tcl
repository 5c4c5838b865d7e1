# Final database, netlist and abstract

source flow/common/session.tcl
open_stage 11_fill
set final $level_dir/final
set views $level_dir/views
file mkdir $views

# Database, DEF and the netlist without the physical cells
write_db $final.odb
write_def $final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final.v

# Parasitics of the routed wires, for the timing views
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef

# Abstract, with every layer under the signals' top closed and the supply
# pins on the grid's top straps
write_abstract_lef -bloat_occupied_layers $views/$level.lef
puts "final: $final.odb, .def, .v and .spef, $views/$level.lef"

run_hooks final
