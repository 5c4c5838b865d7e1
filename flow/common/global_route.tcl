# Global route

source flow/common/corners.tcl
open_stage 8_cts_repair
read_repair_constraints
source flow/common/clock_settings.tcl
set_propagated_clock [all_clocks]

# Keep a quarter of the tracks of M2 and M3, where the detailed router
# spends them on pin access, and 15% above, where it needs few. With a
# quarter on every layer, the partition's upright floorplan overflowed by one
# track on four vertical edges at the tops of its macro channels.
regexp {^M(\d+)-M(\d+)$} $::env(ROUTING_LAYERS) -> lowest highest
set least_reserve 0.15
for {set layer $lowest} {$layer <= $highest} {incr layer} {
  set_global_routing_layer_adjustment M$layer [expr {$layer <= 3 ? 0.25 : $least_reserve}]
}

# Route, listing the gcell edges over capacity. The router writes the list
# only when there is one, so an empty file stands first: a report left by
# an earlier run would otherwise be read as this one's.
set congestion $reports/9_global_route_congestion.rpt
proc clear_congestion {path} {
  close [open $path w]
}
clear_congestion $congestion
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
clear_congestion $congestion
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

# Overflow, as the gcell edges that the congestion report lists against
# the reduced capacity, and the edges among them whose use passes even the
# full count of tracks, taking every layer's reserve as the least one
set file [open $congestion]
set text [read $file]
close $file
set overflow [regexp -all -line {^violation type:} $text]
set listed [regexp -all -line {capacity:\d+ usage:\d+} $text]
if {$listed != $overflow} {
  error "global_route: $overflow edges in $congestion, but $listed with their capacity and use"
}
set short 0
foreach {- capacity usage} [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text] {
  if {$usage > floor($capacity / (1.0 - $least_reserve))} {
    incr short
  }
}
puts "global_route: $overflow gcell edges over the reduced capacity, $short over the full one"

# Detailed routing starts only with setup within 2% of the shortest period
# and hold met in every scene, and with no gcell edge over its full count
# of tracks. A few edges over the reduced count but within the full one
# leave the detailed router most of its reserve there, and may stand; more
# than ten may not.
# The reasons to refuse it go to a file of their own, which make reads once
# the stage is reported.
estimate_parasitics -global_routing
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set refusals {}
if {$short > 0 || $overflow > 10} {
  lappend refusals "$overflow gcell edges over the reduced capacity, $short over the full one, see $congestion"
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
