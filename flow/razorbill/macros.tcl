# Top macro plan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# Snap to the site and row grid of the core
proc on_sites {x} {
  expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}
}
proc on_rows {y} {
  expr {$::core_y + floor(($y - $::core_y) / $::row_height + 1e-9) * $::row_height}
}

# Track pattern {origin step} that crosses a routing layer, in database units
proc crossing_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list $origin $step
}

# One signal pin on each layer that the macro's pins use
proc pin_samples {inst} {
  set samples {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && ![dict exists $samples [$layer getName]]} {
          dict set samples [$layer getName] [list $layer $iterm]
        }
      }
    }
  }
  dict values $samples
}

# Layers of one direction whose sampled pin sits off the tracks
proc off_tracks {inst direction} {
  set off {}
  foreach sample [pin_samples $inst] {
    lassign $sample layer iterm
    if {[$layer getDirection] ne $direction} continue
    lassign [crossing_tracks $layer] origin step
    set box [$iterm getBBox]
    set middle [expr {$direction eq "VERTICAL" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {($middle - $origin) % $step} {
      lappend off [$layer getName]
    }
  }
  return $off
}

# Move a macro in site or row steps until the pins of one direction sit on
# their tracks. Where no step serves every layer, as for pins on both M3 and
# M5 in a copy mirrored about the y axis, the uppermost layer is kept on its
# tracks and the others are reported.
proc align {inst direction x y} {
  set layers [lsort -dictionary [lmap sample [pin_samples $inst] {
    set layer [lindex $sample 0]
    if {[$layer getDirection] ne $direction} continue
    $layer getName
  }]]
  foreach keep [list {} [lrange $layers 0 end-1]] {
    for {set step 0} {$step < 64} {incr step} {
      if {$direction eq "VERTICAL"} {
        $inst setLocation [expr {round(($x + $step * $::site_width) * $::dbu)}] [expr {round($y * $::dbu)}]
      } else {
        $inst setLocation [expr {round($x * $::dbu)}] [expr {round(($y + $step * $::row_height) * $::dbu)}]
      }
      set off [off_tracks $inst $direction]
      if {[llength $off] == 0 || ($keep ne {} && [lsort $off] eq [lsort $keep])} {
        if {[llength $off]} {
          puts "macros: warning: [$inst getName] has its pins on [join $off {, }] off the tracks"
        }
        return $step
      }
    }
  }
  error "no place near $x $y keeps the pins of [$inst getName] on the tracks"
}

# Place one macro, found by name, at the nearest place east and north of x y
# that is on the site and row grid and keeps its pins on the tracks, so that
# mirrored copies are reached like the drawn one; then fix it
proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient $orientation
  set x [on_sites $x]
  set y [on_rows $y]
  set x [expr {$x + [align $inst VERTICAL $x $y] * $::site_width}]
  set y [expr {$y + [align $inst HORIZONTAL $x $y] * $::row_height}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %-5s at %8.3f %8.3f" $name $orientation {*}[lmap v [$inst getLocation] {expr {$v / double($::dbu)}}]]
  return $inst
}

# Place the partitions. Instance 0 is drawn with its ports on its south edge, toward
# the east end, so the mirrors turn every port cluster to the spine and to
# the die center.
set west_x $edge_um
set east_x [expr {$edge_um + $partition_width + $channel_um}]
set south_y $strip_um
set north_y [expr {$die_height - $edge_um - $partition_height}]
place_fixed u_partition0 $west_x $north_y R0
place_fixed u_partition1 $east_x $north_y MY
place_fixed u_partition2 $west_x $south_y MX
place_fixed u_partition3 $east_x $south_y R180

# Check the share of the routing cell at each pin edge outside its partition
foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_bottom 1e12
  set pin_top -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$pin yMin])}]
    set pin_top [expr {max($pin_top, [$pin yMax])}]
  }
  if {$pin_bottom - [$box yMin] < [$box yMax] - $pin_top} {
    set edge [expr {[$box yMin] / double($dbu)}]
    set outside [expr {fmod($edge, $gcell_um)}]
  } else {
    set edge [expr {[$box yMax] / double($dbu)}]
    set outside [expr {$gcell_um - fmod($edge, $gcell_um)}]
  }
  puts [format "macros: %s pin edge at y %.3f um, %.3f um of its routing cell outside" $name $edge $outside]
  if {$outside < $gcell_outside_min_um} {
    error [format "%s has its pin edge at y %.3f um, %.3f um short of the routing cell's edge" $name $edge $outside]
  }
}

# Find the spine between the rows
set spine_bottom [expr {$south_y + $partition_height}]
set spine_top $north_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "macros: spine from %.2f to %.2f um" $spine_bottom $spine_top]

# Memories whose names match, in order of their bank index
proc memories {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

# A group of memory columns from x, centered on the spine. Pins sit on the
# west edge of the memory as drawn, so a column turned MY faces east. The
# columns pair up face to face across a channel for their logic, and back to
# back between pairs. Returns the east end of the group.
proc place_group {x columns} {
  set master [[[ord::get_db_block] findInst [lindex $columns 0 0]] getMaster]
  set height [expr {[$master getHeight] / double($::dbu)}]
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set column [lindex $columns $index]
    set stack [expr {[llength $column] * $height}]
    set y [expr {$::spine_middle - $stack / 2}]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    foreach name $column {
      set box [[place_fixed $name $x $y $orientation] getBBox]
      set y [expr {[$box yMax] / double($::dbu)}]
    }
    set east [expr {[$box xMax] / double($::dbu)}]
    set x [expr {$east + ($orientation eq "MY" ? $::memory_channel_um : $::memory_back_gap_um)}]
  }
  return $x
}

# Place the hash banks in a tight group around their compare logic, next
# to the event pins: two stacked banks a column, and two channels for the
# compare
set hash [memories {u_hash.g_bank*.u_macro}]
set hash_columns {}
for {set column 0} {$column < [llength $hash]} {incr column 2} {
  lappend hash_columns [lrange $hash $column [expr {$column + 1}]]
}
set hash_end [place_group [expr {$edge_um + $ingress_um}] $hash_columns]

# Place the voxel banks east of the hash banks
set voxel [memories {u_voxel.g_bank*.u_macro}]
set voxel_end [place_group [expr {$hash_end + $memory_group_gap_um}] [lmap name $voxel {list $name}]]

# Place the rulebook banks just east of the spine center. The column
# between them and the voxel banks, where the core clock rises, is left to
# the gather and the sequencer.
set rulebook [memories {u_rulebook.g_bank*.u_macro}]
set column_west [expr {$die_width / 2 - $clock_column_um / 2}]
if {$voxel_end > $column_west} {
  puts [format "macros: warning: the voxel banks reach %.2f um, into the clock column from %.2f um" $voxel_end $column_west]
}
place_group [expr {max($die_width / 2 + $clock_column_um / 2, $voxel_end + $clock_column_um)}] [lmap name $rulebook {list $name}]

# Check that every memory has a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "[$inst getName] has no place in the plan"
  }
}

# Close the keep-out at the south-west corner: a placement blockage,
# obstructions on the lower layers, and rows that start east of it
set keepout [lmap v [list 0 0 $keepout_um $keepout_um] {expr {round($v * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
set keepout_edge [expr {round([on_sites [expr {$keepout_um + $site_width / 2}]] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout 3] || [$box xMin] >= $keepout_edge} continue
  set name [$row getName]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set sites [expr {([$box xMax] - $keepout_edge) / $step}]
  set origin_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $keepout_edge $origin_y $orient HORIZONTAL $sites $step
}
puts "macros: keep-out of $keepout_um um at the south-west corner"
