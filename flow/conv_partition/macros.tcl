# Partition macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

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

# Upright orientation that turns pins on the native side to the given side
# A macro turned by 90 degrees is refused, because its M4 pins then face
# along the M4 tracks and the router cannot reach them.
proc orientation {native side} {
  set turns {
    west  {west R0 east MY}
    east  {east R0 west MY}
    south {south R0 north MX}
    north {north R0 south MX}
  }
  set upright [dict get $turns $native]
  if {![dict exists $upright $side]} {
    error "pins on the $native side reach the $side side only with the macro turned"
  }
  dict get $upright $side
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

# Port rows under the macros
set strip_rows 56
set bottom [expr {$core_bottom + $strip_rows * 0.27}]

# Pitches on the 0.432 um grid that put_macro snaps to: back to back, and
# across a channel. The six channels share what the macros leave of the
# core width. The steps left over, and one from the channel of feature pair
# 0, which global route never found short, widen the channels of feature
# pairs 2 and 3 and of weight pair 0, which it found a track short.
set grid 0.432
set back [expr {int(ceil($macro_width / $grid - 1e-6))}]
set free [expr {int(floor(($core_right - $core_left - $macro_width) / $grid + 1e-6)) - 5 * $back}]
set share [expr {$free / 6}]
set extra {-1 0 2 2 2 0}
if {[tcl::mathop::+ {*}$extra] > $free - 6 * $share} {
  error "a core of [expr {$core_right - $core_left}] um has no room for channels wider than [expr {$share * $grid - $macro_width}] um"
}
set across [lmap steps $extra {expr {$share + $steps}}]
set channels [lmap steps $across {format %.3f [expr {$steps * $grid - $macro_width}]}]
if {[tcl::mathfunc::min {*}$channels] < 5.0} {
  error "channels of $channels um leave no rows in front of the macro pins"
}

# Macros from the west in pairs, pins facing across each channel: the
# feature pairs, then the weight pairs
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pairs [lindex $features $pair] [lindex $features [expr {$pair + 4}]]
}
lappend pairs {*}$weights
set x $core_left
set gaps {}
foreach {first second} $pairs steps $across {
  set left [put_macro $first $x $bottom east]
  set right [put_macro $second [expr {$x + $steps * $grid}] $bottom west]
  lappend gaps [list $left [expr {$right - $macro_width}]]
  set x [expr {$x + ($steps + $back) * $grid}]
}
if {$right > $core_right + 1e-6} {
  error "the macros end at $right um, past the core edge at $core_right um"
}
# Room at the ends of the crowded channels: keep global placement off the
# last 12 um of every channel but the first (the quietest) and off 6 um
# beyond each end, so that the wires leaving them find free tracks.
# Blocking every channel end, or whole channels, only moved the overflow.
# The blockages are soft, because a partial one fails the placement check
# on the taps under it.
set top [expr {$bottom + $macro_height}]
foreach channel {1 2 3 4 5} {
  lassign [lindex $gaps $channel] west east
  create_blockage -soft -region [list [expr {$west - 4.0}] [expr {$bottom - 6.0}] [expr {$east + 4.0}] [expr {$bottom + 12.0}]]
  create_blockage -soft -region [list [expr {$west - 4.0}] [expr {$top - 12.0}] [expr {$east + 4.0}] [expr {$top + 6.0}]]
}

puts [format "macros: port rows %.2f um, channels %s um from the west, %.3f um spare at the east edge" \
  [expr {$bottom - $core_bottom}] $channels [expr {$core_right - $right}]]
