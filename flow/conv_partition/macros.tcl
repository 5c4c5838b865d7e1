# Partition macros
#
# As drawn for partition 0, with the spine to the south and the die center
# to the east. The eight feature macros stand along the port edge, because
# the gather round trip crosses them: bank A macro k and bank B macro k form
# pair k, pins facing each other across a channel that holds both wrappers,
# pairs back to back from the west. They stand on a strip of rows along the
# edge, which holds the port registers, so that the port cluster can reach
# under them.
#
# The four weight macros lie on their side at the far edge, two to a row,
# with the rows' pins facing each other across a channel that holds the lane
# groups. Each macro is thus centered on its own group of 16 lanes, and the
# four groups meet in the channel, where the accumulators sum them. Standing
# upright they would take 84 um of height beside the feature macros' 84,
# more than the outline has. The block sits at the west end, so that the
# east end stays one region for the control, the accumulators' outputs and
# the row's way north from the ports.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo 2.0

# Channel of a feature pair: 10 um of rows, with end caps for taps, inside
# the halos. The two wrappers need about a fifth of it, and the hold buffers
# on the macro inputs take the rest.
set feature_channel 14.0

# Channel of the lane groups between the two weight rows
set lane_channel 24.0

# Side of a placed macro that holds its signal pins
proc placed_pin_side {inst} {
  set box [$inst getBBox]
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set left [expr {min($left, [$pin xMin])}]
    set right [expr {max($right, [$pin xMax])}]
    set bottom [expr {min($bottom, [$pin yMin])}]
    set top [expr {max($top, [$pin yMax])}]
  }
  if {$right <= ([$box xMin] * 3 + [$box xMax]) / 4} { return west }
  if {$left >= ([$box xMin] + 3 * [$box xMax]) / 4} { return east }
  if {$top <= ([$box yMin] * 3 + [$box yMax]) / 4} { return south }
  if {$bottom >= ([$box yMin] + 3 * [$box yMax]) / 4} { return north }
  return none
}

# Orientation that turns pins on the native side to the given side
proc orientation {native side} {
  set turns {
    west  {west R0 east MY south R90 north R270}
    east  {east R0 west MY north R90 south R270}
    south {south R0 north MX east R90 west R270}
    north {north R0 south MX west R90 east R270}
  }
  dict get [dict get $turns $native] $side
}

# Place one macro with its lower left corner at x y, snapped east to the
# site and M5 track grid and down to the rows, with its pins on the given
# side, and check the side on the placed pins
proc put_macro {inst x y side} {
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  set y [expr {floor($y / 0.27 + 1e-6) * 0.27}]
  $inst setOrient R0
  set native [placed_pin_side $inst]
  set orient [orientation $native $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  if {[placed_pin_side $inst] ne $side} {
    error "[$inst getName] placed $orient has its pins on the [placed_pin_side $inst] side, not $side"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  puts [format "macro: %-48s %-5s %8.3f %8.3f  pins %s" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $side]
  return [expr {[$box xMax] / double($dbu)}]
}

# Find the macros by master and instance path, in index order
set weights {}
set features {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ne "fakeram_256x128"} {
    error "unexpected macro [$inst getName] of [$master getName]"
  }
  if {[string match *weight* [$inst getName]]} {
    lappend weights [list [$inst getName] $inst]
  } elseif {[string match *feature* [$inst getName]]} {
    lappend features [list [$inst getName] $inst]
  } else {
    error "macro [$inst getName] is neither a weight nor a feature macro"
  }
}
set weights [lmap pair [lsort -dictionary -index 0 $weights] {lindex $pair 1}]
set features [lmap pair [lsort -dictionary -index 0 $features] {lindex $pair 1}]
if {[llength $weights] != 4 || [llength $features] != 8} {
  error "expected 4 weight and 8 feature macros, found [llength $weights] and [llength $features]"
}
set master [[lindex $features 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Heights from the far edge down: weight rows, lane channel, feature macros,
# and what is left for the strip of port rows, snapped to whole rows
set weight_block [expr {2 * $macro_width + $lane_channel}]
set strip [expr {$core_top - $core_bottom - $weight_block - $halo - $macro_height}]
set strip [expr {floor($strip / 0.27) * 0.27}]
if {$strip < 5.0} {
  error "a core of [expr {$core_top - $core_bottom}] um leaves $strip um for the port rows under the feature macros"
}
set feature_bottom [expr {$core_bottom + $strip}]

# Feature pairs along the port edge, each macro snapped east of the last
set x $core_left
for {set pair 0} {$pair < 4} {incr pair} {
  set x [put_macro [lindex $features $pair] $x $feature_bottom east]
  set x [put_macro [lindex $features [expr {$pair + 4}]] [expr {$x + $feature_channel}] $feature_bottom west]
}

# Weight rows at the far edge: macros 0 and 1 on the edge, pins down, 2 and
# 3 below them, pins up
set top_row [expr {$core_top - $macro_width}]
set bottom_row [expr {$top_row - $lane_channel - $macro_width}]
set x $core_left
for {set column 0} {$column < 2} {incr column} {
  put_macro [lindex $weights [expr {$column + 2}]] $x $bottom_row north
  set x [expr {[put_macro [lindex $weights $column] $x $top_row south] + 2 * $halo}]
}
puts [format "macros: port rows %.2f um under the feature macros, lane channel %.1f um" $strip $lane_channel]
