# Top outline

source $level_flow/settings.tcl

# Read the partition size from its LEF
set partition_master [[ord::get_db] findMaster conv_partition]
if {$partition_master eq "NULL"} {
  error "no LEF of conv_partition was read"
}
set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {[$partition_master getWidth] / double($tech_dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($tech_dbu)}]

# Find the site, whose pitches every size below is rounded to
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($tech_dbu)}]
set row_height [expr {[$site getHeight] / double($tech_dbu)}]
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# Size the die: two partitions and their channel across, and up the test
# strip, a row, the spine and the other row
set die_width [snap_up [expr {2 * $edge_um + 2 * $partition_width + $channel_um}] $site_width]
set die_height [snap_up [expr {$strip_um + 2 * $partition_height + $spine_um + $edge_um}] $row_height]
puts [format "outline: die %.3f x %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $partition_width $partition_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_um $core_margin_um \
    [expr {$die_width - $core_margin_um}] [expr {$die_height - $core_margin_um}]]
