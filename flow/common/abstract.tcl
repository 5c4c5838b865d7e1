# Abstract views

source flow/common/session.tcl
open_stage 6_place
file mkdir $level_dir/abstract

# Constraints without the port drivers, since the timing model would count
# the clock port's driver into every arc
set ::port_drivers 0
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $level_dir/abstract/$level.lef
write_timing_model -library_name ${level}_ss $level_dir/abstract/${level}_ss.lib
puts "abstract: $level_dir/abstract/$level.lef and ${level}_ss.lib"
