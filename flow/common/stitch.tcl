# Scan chains by placement

source flow/common/session.tcl
open_stage 4_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Shared net helpers
source flow/common/scan_nets.tcl

# Lockup latch, transparent while its clock is low, placed at x y
proc lockup_latch {name clock_net data_net x y} {
  set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Scan flip-flops with their places and clock ports
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lassign [clock_root [$inst findITerm CLK]] clock clock_net
  dict set clock_nets $clock $clock_net
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $chains} {
  error "$total scan flip-flops for $chains chains"
}
puts "stitch: $total scan flip-flops on clocks [dict keys $clock_nets]"

# Cut the die into vertical strips of equal flip-flop counts, chain k in the
# k-th strip from the west. Each chain climbs the west half of its strip and
# comes back down the east half, so that it starts and ends at the port edge.
set by_x [lsort -integer -index 1 $flops]
set core_bottom [[$block getCoreArea] yMin]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend order [concat $up $down]
}

# Stitch each chain: entry latch, flip-flops grouped by clock (the sort keeps
# their order within a clock), a latch wherever the clock changes, exit latch
set report [open $level_dir/scan_chains.txt w]
puts $report "# chain\tposition\tinstance\tcell\tclock"
set lengths {}
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lsort -index 3 [lindex $order $chain]]
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_net [port_net $in_name]

  # Entry latch next to its port
  set first_clock [lindex $members 0 3]
  lassign [[[$block findBTerm $in_name] getBBox] xMin] pin_x
  set latch [lockup_latch "scan_lockup_in_$chain" [dict get $clock_nets $first_clock] $in_net $pin_x $core_bottom]
  incr latches
  set previous [output_net $latch Q]
  set position 0
  puts $report "$chain\t$position\t[$latch getName]\t[[$latch getMaster] getName]\t$first_clock"
  set clock $first_clock

  foreach member $members {
    lassign $member inst x y flop_clock
    if {$flop_clock ne $clock} {
      set latch [lockup_latch "scan_lockup_${chain}_$position" [dict get $clock_nets $clock] $previous $x $y]
      incr latches
      set previous [output_net $latch Q]
      incr position
      puts $report "$chain\t$position\t[$latch getName]\t[[$latch getMaster] getName]\t$clock"
      set clock $flop_clock
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr position
    puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$flop_clock"
  }

  # Exit latch next to its port, which it now drives in place of the RTL's
  # tie-off
  set out_bterm [$block findBTerm $out_name]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
  }
  lassign [[$out_bterm getBBox] xMin] pin_x
  set latch [lockup_latch "scan_lockup_out_$chain" [dict get $clock_nets $clock] $previous $pin_x $core_bottom]
  incr latches
  set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
  [$latch findITerm Q] connect $out_net
  $out_bterm connect $out_net
  incr position
  puts $report "$chain\t$position\t[$latch getName]\t[[$latch getMaster] getName]\t$clock"
  lappend lengths [expr {[llength $members]}]

  # Remove the tie-off and any buffer that now drives nothing
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} break
    set input [expr {[string match TIE* [[$driver getMaster] getName]] ? "NULL" : [[$driver findITerm A] getNet]}]
    puts "stitch: removed [$driver getName], which drove $out_name"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
}
close $report
global_connect

# Chain lengths must agree within 2% of the longest
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "stitch: $chains chains of $shortest to $longest flip-flops, $latches lockup latches"
if {$longest - $shortest > 0.02 * $longest} {
  error "chains differ by more than 2% of the longest"
}

run_hooks stitch
save_stage 5_stitch
