# Timing of a stage in one mode and corner

source flow/common/corners.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "report: one corner at a time, not '$corner'"
}
open_stage $stage
set ::clock_tree_built 1
set sdc constraints/$level/$mode.sdc

# Parasitics as far as the stage has wires. Estimates need the clocks, so
# the constraints are read before and again after them, which moves the
# port budgets to the mean arrival on the new wires.
switch $::env(PARASITICS) {
  spef {
    read_spef $level_dir/$stage.spef
    read_sdc $sdc
  }
  global_routing {
    read_sdc $sdc
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    read_sdc $sdc
  }
  placement {
    read_sdc $sdc
    source $platform/setRC.tcl
    source flow/common/clock_settings.tcl
    estimate_parasitics -placement
    read_sdc $sdc
  }
  default {
    error "report: no parasitics named $::env(PARASITICS)"
  }
}
set_propagated_clock [all_clocks]

# Worst paths
set name ${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${name}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/${name}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/${name}_paths.txt

# Slack and limit violations
set figures [dict create \
  setup [format %.1f [worst_slack -max]] \
  setup_tns [format %.1f [total_negative_slack -max]] \
  hold [format %.1f [worst_slack -min]] \
  hold_tns [format %.1f [total_negative_slack -min]]]
foreach kind {max_slew max_capacitance max_fanout} {
  with_output_to_variable text {report_check_types -$kind -violators}
  dict set figures ${kind}_violations [regexp -all -line {VIOLATED} $text]
}

# Clock arrival at each register and macro, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
set macros {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells [$inst getName]]
  dict set macro_names [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend macros [list $pin [arrival $pin]]
    }
  }
}
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![dict exists $macro_names [get_full_name [get_property $pin instance]]]} {
    lappend registers [list $pin [arrival $pin]]
  }
}
if {![llength $registers]} {
  error "report: no register on clk"
}
set arrivals [lmap register $registers {lindex $register 1}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Registers on port paths, against the mean
set port_registers {}
set count [expr {2 * [llength $registers]}]
foreach {ends side} [list \
    [find_timing_paths -from [all_inputs -no_clocks] -group_path_count $count -endpoint_path_count 1] endpoint \
    [find_timing_paths -to [all_outputs] -group_path_count $count -endpoint_path_count 1] startpoint] {
  foreach end $ends {
    set pin [get_property $end $side]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
  }
}
set port_offset 0.0
set port_worst ""
foreach register $registers {
  lassign $register pin time
  if {![dict exists $port_registers [get_full_name [get_property $pin instance]]]} continue
  if {abs($time - $mean) > abs($port_offset)} {
    set port_offset [expr {$time - $mean}]
    set port_worst [get_full_name $pin]
  }
}

# Clock pin slews, registers and macros alike
set slew 0.0
set slew_pin ""
foreach sink [concat $registers $macros] {
  set pin [lindex $sink 0]
  set value [get_property $pin slew_max]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}
dict set figures insertion [format %.1f $mean]
dict set figures skew [format %.1f $skew]
dict set figures port_offset [format %.1f $port_offset]
dict set figures clock_slew [format %.1f $slew]
if {[llength $macros]} {
  set macro_arrivals [lmap macro $macros {expr {[lindex $macro 1] - $mean}}]
  dict set figures macro_offset [format "%.1f..%.1f" \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# Cells, utilization and the routers' counts, once for the stage
if {$sdc eq $::env(FLOW_SDC) && $corner eq "ss"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set layout [format "cells %d  area %.1f um2  utilization %.1f%%" $cells $area [expr {100.0 * $area / $core_area}]]
  set counts [dict create overflow $reports/9_global_route_congestion.rpt router_violations $reports/10_route_drc.rpt]
  set routed [dict create placement {} global_routing {overflow} spef {overflow router_violations}]
  foreach kind [dict get $routed $::env(PARASITICS)] {
    set handle [open [dict get $counts $kind]]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    append layout "  $kind $count"
  }
  puts "report: $layout"
  set file [open $reports/${stage}_layout.txt w]
  puts $file $layout
  close $file
}

# One row of figures, and the pins behind the clock figures
set row [format "%-8s %-6s" $mode $corner]
foreach {key width} {setup 7 setup_tns 9 hold 7 hold_tns 9 max_slew_violations 5 max_capacitance_violations 4 \
    max_fanout_violations 4 insertion 7 skew 6 port_offset 6 clock_slew 6 macro_offset 12} {
  append row [format " %${width}s" [expr {[dict exists $figures $key] ? [dict get $figures $key] : "-"}]]
}
puts "report: $row"
set file [open $reports/${name}.txt w]
puts $file $row
close $file
puts "report: worst port register $port_worst, largest clock pin slew at $slew_pin"

run_hooks report
