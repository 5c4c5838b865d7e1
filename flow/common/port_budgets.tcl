# Port budgets of one mode

# Read constraints on the final layout at every corner and write them back
# as the timer resolved them. The mode's own constraints are read with the
# tree built, so that each budget counts from the register nearest its
# clock's mean arrival. A hand-off file must read alone, so no helper
# command may be left once it is read.
source flow/common/corners.tcl
open_stage final
read_spef $level_dir/final.spef
set sdc $::env(BUDGET_READ)
if {$sdc eq "constraints/$level/$::env(BUDGET_MODE).sdc"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {![info exists ::clock_tree_built] && [info commands at_mean_arrival] ne ""} {
  error "port budgets: $sdc sourced the port budget helper"
}
write_sdc -no_timestamp $::env(BUDGET_SDC)
puts "port budgets: $sdc at [join $corners {, }] written back to $::env(BUDGET_SDC)"
