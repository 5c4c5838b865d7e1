# Repair after the clock tree

source flow/common/corners.tcl
open_stage 7_cts

# Read the constraints again with the tree built, so that the port budgets
# count from the mean arrival of the tree, and with them those of the other
# repair modes, such as the scan shift, whose hold paths the flow mode leaves
# out
read_repair_constraints
source flow/common/clock_settings.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load after the tree, then setup at the slow corner and hold at
# every corner. The margins leave room for the routed wires, and the hold
# margin also covers the 4 to 6 ps that flat timing at the top takes from
# hold inside the block.
set setup_margin 10
set hold_margin 12
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/common/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Setup again, for the moves that legalizing made
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Slack in every scene
estimate_parasitics -placement
foreach scene $scenes {
  puts [format "cts_repair: %s setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_design_area

run_hooks cts_repair
save_stage 8_cts_repair
