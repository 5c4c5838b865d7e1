# Partition pins

set pin_groups {
  {scan_out* scan_in*}
  {bist_*}
  {cfg_*}
  {gather_req_*}
  {gather_slice_*}
  {feat_*}
  {clk rst_n scan_en}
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

# Spread them evenly over the cluster on M5 tracks
# Every pin sits on M5 alone, because the M3 and M5 track grids cannot both
# line up with the top's tracks in the copies mirrored about the y axis.
set die [[ord::get_db_block] getDieArea]
set track_offset 0.012
set track_pitch 0.048
set cluster_left [expr {[$die xMin] / double($dbu) + 0.4 * [$die dx] / double($dbu)}]
set cluster_right [expr {[$die xMax] / double($dbu) - 2.0}]
set tracks [expr {int(floor(($cluster_right - $cluster_left) / $track_pitch))}]
set step [expr {$tracks / [llength $ports]}]
if {$step < 2} {
  error "pins: [llength $ports] ports do not fit the cluster with a free track between them"
}
set first_track [expr {int(ceil(($cluster_left - $track_offset) / $track_pitch))}]
set index 0
foreach name $ports {
  set x [expr {$track_offset + ($first_track + $index * $step) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  incr index
}
puts [format "pins: %d ports on M5 from x %.3f um, every %d tracks (%.3f um)" [llength $ports] [expr {$track_offset + $first_track * $track_pitch}] $step [expr {$step * $track_pitch}]]
