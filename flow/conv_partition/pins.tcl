# Partition pins
#
# Every port lies on the south edge, which faces the spine, in one cluster
# over the east 60% of it, toward the die center. The port registers sit in
# the rows under the feature macros and east of them. Groups
# run west to east: those that serve the feature macros and the memory test
# first, then the clock, reset and scan enable at the middle, then the row,
# which feeds the lane groups from west (row_data[127:0]) to east.

set pin_groups {
  {scan_out* scan_in*}
  {bist_*}
  {cfg_*}
  {gather_req_*}
  {gather_slice_*}
  {feat_*}
  {clk rst_n scan_en test_mode}
  {row_valid row_first row_last row_kpos* row_site* row_out_bank row_copy row_data*}
}

# Find the ports of each group, bits in order
set ports {}
set placed {}
foreach group $pin_groups {
  foreach pattern $group {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} continue
      if {[dict exists $placed $name]} continue
      lappend matches $name
      dict set placed $name 1
    }
    if {![llength $matches]} {
      error "no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $matches]
  }
}

# Every signal port must belong to a group
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    error "port [$bterm getName] is in no pin group"
  }
}

# Spread them evenly over the cluster, on M3 and M5 in turn
set die [[ord::get_db_block] getDieArea]
set cluster_left [expr {[$die xMin] / double($dbu) + 0.4 * [$die dx] / double($dbu)}]
set cluster_right [expr {[$die xMax] / double($dbu) - 2.0}]
set pitch [expr {($cluster_right - $cluster_left) / [llength $ports]}]
set index 0
foreach name $ports {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set x [expr {$cluster_left + ($index + 0.5) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts [format "pins: %d ports from x %.1f to %.1f um, %.3f um apart" [llength $ports] $cluster_left $cluster_right $pitch]
