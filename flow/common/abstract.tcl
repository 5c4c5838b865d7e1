# Abstract views

# One corner a session, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top
source flow/common/corners.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner at a time, not '$corner'"
}
open_stage 6_place
file mkdir $level_dir/abstract

# Constraints without the port drivers, since the timing model would count
# the clock port's driver into every arc
set ::port_drivers 0
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the LEF once, from the slow corner's session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$level.lef
}
write_timing_model -library_name ${level}_$corner $level_dir/abstract/${level}_$corner.lib
puts "abstract: $level_dir/abstract/${level}_$corner.lib"
