# Floorplan

source flow/common/session.tcl

# Netlist and constraints
read_verilog $level_dir/1_synth.v
link_design $level
read_flow_constraints

# Outline and rows, sized by the level
source $level_flow/outline.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Macros, by the level's plan
if {[file exists $level_flow/macros.tcl]} {
  source $level_flow/macros.tcl
}

# Taps and end caps, 25 um apart against the kit's 30
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Power grid of the level's layers
source $level_flow/grid.tcl
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Ports
source $level_flow/pins.tcl

run_hooks floorplan
save_stage 2_floorplan
