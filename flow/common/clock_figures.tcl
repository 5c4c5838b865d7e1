# Clock insertion and skew of every clock at one corner

source flow/common/corners.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "clock figures: one corner at a time, not '$corner'"
}
open_stage final
read_spef $level_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Arrival midway between early and late, at the clock pins of the
# registers that each clock triggers, macros and partitions left out, as
# the stage reports (report.tcl) take them for the core clock
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [get_full_name [get_cells [$inst getName]]] 1
  }
}
set out [open $reports/clock_figures_$corner.txt w]
# Registers on the falling edge get a row of their own, where there are any
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach edge {rise fall} {
    set arrivals {}
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      if {[dict exists $macros [get_full_name [get_property $pin instance]]]} continue
      lappend arrivals [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0}]
    }
    if {![llength $arrivals]} {
      if {$edge eq "rise"} {
        error "clock figures: no register on the rising edge of $name"
      }
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $out [format "%-9s %-5s %-6s %9d %9.1f %7.1f" $name $edge $corner [llength $arrivals] $mean $skew]
  }
}
close $out
puts "clock figures: $reports/clock_figures_$corner.txt"
