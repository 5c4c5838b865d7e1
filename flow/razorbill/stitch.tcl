# Top scan chains

source flow/common/session.tcl
open_stage 4_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Shared net helpers
source flow/common/scan_nets.tcl

# New cell at x y, left for the placement stage to legalize
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Order flip-flops along bands of the given height, west to east in one
# band and back in the next, from the top band down
proc serpentine {members band} {
  set bands {}
  foreach member $members {
    dict lappend bands [expr {-([lindex $member 2] / $band)}] $member
  }
  set order {}
  set east 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# Split a list into equal parts, the first ones one longer where it does not
# divide
proc split_even {members parts} {
  set total [llength $members]
  set result {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend result [lrange $members [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $result
}

# Sort the scan flip-flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lassign [clock_root [$inst findITerm CLK]] clock clock_net
  dict set clock_nets $clock $clock_net
  dict lappend by_clock $clock [list $inst $x $y]
}
foreach clock {link_clk clk} {
  if {![dict exists $by_clock $clock]} {
    error "no scan flip-flop on $clock"
  }
  puts "stitch: [llength [dict get $by_clock $clock]] scan flip-flops on $clock"
}
if {[llength [dict keys $by_clock]] != 2} {
  error "scan flip-flops on clocks [dict keys $by_clock], expected link_clk and clk"
}

# Give every chain an equal share of both clocks: the link registers in
# bands across their cluster at the west end of the spine, the core
# registers in vertical strips from west to east
set band [expr {10 * [$latch_master getHeight]}]
set link_parts [split_even [lsort -integer -index 2 [dict get $by_clock link_clk]] $chains]
set core_parts [split_even [lsort -integer -index 1 [dict get $by_clock clk]] $chains]

# Find test_mode, which gates every scan output to 0 in function
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  error "port test_mode drives no net"
}

set report [open $level_dir/scan_chains.txt w]
puts $report "# chain\tposition\tinstance\tcell\tclock"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    error "no scan port for chain $chain"
  }
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $previous
  }
  set position 0
  set length 0

  # Chain the link registers, a lockup latch on link_clk, then the core
  # registers
  set link [serpentine [lindex $link_parts $chain] $band]
  set core [serpentine [lindex $core_parts $chain] $band]
  foreach {clock members} [list link_clk $link clk $core] {
    if {$clock eq "clk"} {
      lassign [lindex $link end] last x y
      set latch [new_cell $latch_master "scan_lockup_$chain" $x $y]
      [$latch findITerm CLK] connect [dict get $clock_nets link_clk]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      incr position
      puts $report "$chain\t$position\t[$latch getName]\tDLLx1_ASAP7_75t_L\tlink_clk"
    }
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      incr position
      incr length
      puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$clock"
    }
  }

  # Gate the chain's end onto its port in place of the RTL's tie-off
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
  }
  lassign [[lindex $core end 0] getLocation] x y
  set gate [new_cell $gate_master "scan_out_gate_$chain" $x $y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set out_net [odb::dbNet_create $block "scan_chain_out_$chain"]
  [$gate findITerm Y] connect $out_net
  $out_bterm connect $out_net
  lappend lengths $length

  # Remove the tie-off and its buffer once they drive nothing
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
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
    set input [expr {[string match TIE* [[$driver getMaster] getName]] ? "NULL" : [[$driver findITerm A] getNet]}]
    puts "stitch: removed [$driver getName], which drove scan_out\[$chain\]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
  }
}
close $report
global_connect

# Check that the chain lengths agree within 2% of the longest
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "stitch: $chains chains of $shortest to $longest flip-flops, one lockup latch each"
if {$longest - $shortest > 0.02 * $longest} {
  error "chains differ by more than 2% of the longest"
}

run_hooks stitch
save_stage 5_stitch
