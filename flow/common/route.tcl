# Detailed route

source flow/common/corners.tcl
open_stage 9_global_route
read_repair_constraints
source flow/common/clock_settings.tcl
set_propagated_clock [all_clocks]

# Route on the level's signal layers, reaching pins on M1 below them
regexp {^(M\d+)-(M\d+)$} $::env(ROUTING_LAYERS) -> bottom top
set drc_report $reports/10_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Repair on the extracted wires what the routes took from the estimates,
# with the router's own command where a hook gives one
set rules $platform/rcx_patterns.rules
set setup_margin 5
set hold_margin 5
run_hooks route_repair
set violations [detailed_route_num_drvs]
puts "route: $violations violations left by the router"

# Parasitics of the routed wires, kept for the reports
extract_parasitics -ext_model_file $rules
write_spef $level_dir/10_route.spef
read_spef $level_dir/10_route.spef
foreach scene $scenes {
  puts [format "route: %s setup %.1f ps, hold %.1f ps extracted" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Violations left go to a file of their own, which make reads once the
# stage is reported
set file [open $reports/10_route_refusals.txt w]
if {$violations > 0} {
  puts $file "route: $violations violations left, see $drc_report"
}
close $file

run_hooks route
save_stage 10_route
