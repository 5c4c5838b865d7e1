# Repair and detailed placement

source flow/common/session.tcl
open_stage 5_stitch
read_flow_constraints
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at the flow mode, then legalize what repair moved
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Fan-out of the scan enable after repair
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "place: scan_en drives [llength [$scan_enable getITerms]] pins"

estimate_parasitics -placement
report_worst_slack -max
report_tns

run_hooks place
save_stage 6_place
