# Timing view of one corner

source flow/common/corners.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "view: one corner at a time, not '$corner'"
}
open_stage final
read_spef $level_dir/final.spef

# Constraints without the port drivers, since the timing model would count
# the clock port's driver into every arc, and with the tree built
set ::port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner $level_dir/views/${level}_$corner.lib
puts "view: $level_dir/views/${level}_$corner.lib"
