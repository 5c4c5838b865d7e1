# Timing view of one mode and corner

source flow/common/corners.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "view: one corner at a time, not '$corner'"
}
set mode $::env(VIEW_MODE)
open_stage final
read_spef $level_dir/final.spef

# Name the functional view by its corner alone, as the level above reads it
if {$mode eq "func"} {
  set name ${level}_$corner
} else {
  set name ${level}_${mode}_$corner
}

# Constraints without the port drivers, since the timing model would count
# the clock port's driver into every arc, and with the tree built. The top's
# constraints set their drivers whatever ::port_drivers says, so the command
# is stubbed while they are read.
set ::port_drivers 0
set ::clock_tree_built 1
set ::dropped_drivers 0
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {incr ::dropped_drivers}
}
read_sdc constraints/$level/$mode.sdc
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_kept $command
}
puts "view: port drivers left out of $mode constraints: $::dropped_drivers"
set_propagated_clock [all_clocks]

write_timing_model -library_name $name $level_dir/views/$name.lib
puts "view: $level_dir/views/$name.lib"
