# Top power grid

# Connect the supply pins of every cell, memory and partition
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump array over the whole outline, keep-out included
exec python3 scripts/bumps.py --die $die_width $die_height --pitch $bump_pitch_um \
  --tcl $level_dir/bumps.tcl 2>@ stdout
source $level_dir/bumps.tcl

# Offsets count from the core's lower left
set core_box [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]

# Add rails and straps for the top's cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh M8 and M9 with supply pairs at a tenth of the bump pitch, so that
# three straps of each net lie under every pad. The ground strap of each pair
# is laid first, centred on the offset, so ground sits 1.25 um past each bump
# row or column and power 1.25 um short of it.
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_pitch [expr {$bump_pitch / 10.0}]
set mesh_shift [expr {($mesh_width + $mesh_spacing) / 2}]
set first_column [lindex $bump_columns 0]
set first_row [lindex $bump_rows 0]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($first_row + $mesh_shift - $core_bottom, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($first_column + $mesh_shift - $core_left, $mesh_pitch)}]

# Add M7 pairs about 2.3 um apart, to carry the mesh down to the cells' M6
# straps and the partitions' M6 pins. The drop analysis draws each
# partition's current from the middle of its supply pins, so a pair
# straddles the middle of each partition, with a whole number of pairs
# between the partition columns.
set partition_middles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "conv_partition"} {
    set box [$inst getBBox]
    lappend partition_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set partition_middles [lsort -real -unique $partition_middles]
set column_span [expr {[lindex $partition_middles end] - [lindex $partition_middles 0]}]
set m7_width 0.544
# The deck's least spacing for wide M7. With 0.116 the middle of a
# partition's pins fell 0.07 to 0.09 um off the ground strap's vias, and the
# analysis joined the middle to them over 0.37 um of pin: 5.3 mV of the
# 11.5 mV of ground drop at the east partitions (R16).
set m7_spacing 0.072
# The pitch is a whole number of database units, since a pitch rounded to
# them walked the pairs 36 nm off the east partitions' middle.
set span_dbu [expr {round($column_span * $dbu)}]
set m7_pitch ""
for {set pairs [expr {int(ceil($column_span / 2.4))}]} {$pairs <= $column_span / 1.5} {incr pairs} {
  if {$span_dbu % $pairs == 0} {
    set m7_pitch [expr {$span_dbu / $pairs / double($dbu)}]
    break
  }
}
if {$m7_pitch eq ""} {
  error "grid: no M7 pitch of 1.5 to 2.4 um in whole database units divides the $column_span um between partition columns"
}
puts "grid: M7 pairs $m7_pitch um apart"
set m7_first [expr {[lindex $partition_middles 0] - ($m7_width + $m7_spacing) / 2 - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {fmod($m7_first, $m7_pitch)}]

# Connect the layers. The cut pitches on V6 and V8 keep the via arrays to
# the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the memories' M4 pins to M5 straps of their own, 1.08 um apart, since
# the core's straps 5.4 um apart left the hash banks' supply 2% down
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Join the partitions' M6 pins to the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells conv_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
