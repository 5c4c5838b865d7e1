# Global route

source flow/common/corners.tcl
open_stage 8_cts_repair
read_repair_constraints
source flow/common/clock_settings.tcl
set_propagated_clock [all_clocks]

# Keep a quarter of every layer's tracks for the detailed router
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# Route, listing the gcell edges over capacity
set congestion $reports/9_global_route_congestion.rpt
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
foreach scene $scenes {
  puts [format "global_route: %s setup %.1f ps, hold %.1f ps on the routes" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Even out the tree on the routes, whose leaves run lower and slower than
# the estimate that built it, then repair the rest and route again what
# moved
set setup_margin 10
set hold_margin 10
global_route -start_incremental
run_hooks global_route_tree
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/common/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement

# Overflow, as the gcell edges that the congestion report lists
set file [open $congestion]
set overflow [regexp -all -line {^violation type:} [read $file]]
close $file
puts "global_route: $overflow gcell edges over capacity"

# Detailed routing starts only with no overflow, setup within 2% of the
# shortest period and hold met in every scene. The reasons to refuse it go
# to a file of their own, which make reads once the stage is reported.
estimate_parasitics -global_routing
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set refusals {}
if {$overflow > 0} {
  lappend refusals "$overflow gcell edges over capacity, see $congestion"
}
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set hold [worst_slack -min -scene $scene]
  puts [format "global_route: %s setup %.1f ps, hold %.1f ps after repair" $scene $setup $hold]
  if {$setup < -0.02 * $period || $hold < 0} {
    lappend refusals [format "%s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
  }
}
report_design_area

# Refusals for make
set file [open $reports/9_global_route_refusals.txt w]
foreach refusal $refusals {
  puts $file "global_route: no detailed routing: $refusal"
}
close $file

run_hooks global_route
save_stage 9_global_route
