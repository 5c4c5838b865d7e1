# Global placement

source flow/common/session.tcl
open_stage 3_scan
read_flow_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS)

global_placement -timing_driven -routability_driven -density 0.60

run_hooks gplace
save_stage 4_gplace
