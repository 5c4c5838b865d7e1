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

# Add three straps of each net under every bump row (M8) and column (M9)
set first_column [lindex $bump_columns 0]
set first_row [lindex $bump_rows 0]
foreach offset $bump_strap_offsets {
  add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing \
    -pitch $bump_pitch -offset [expr {$first_row + $offset - $core_bottom}]
  add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing \
    -pitch $bump_pitch -offset [expr {$first_column + $offset - $core_left}]
}

# Add an M7 pair every half bump pitch, the first under the middle M9 pair,
# to reach the partitions' M6 pins and the cells' M6 straps
set m7_width 0.544
set pair_step [expr {$bump_strap_width + $bump_strap_spacing}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pair_step - $m7_width}] \
  -pitch [expr {$bump_pitch / 2}] -offset [expr {$first_column - $pair_step / 2 - $m7_width / 2 - $core_left}]

# Connect the layers. The cut pitches on V6 and V8 keep the via arrays to
# the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the memories' M4 pins to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Join the partitions' M6 pins to the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells conv_partition -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
