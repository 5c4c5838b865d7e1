# Clock tree

source flow/common/corners.tcl
open_stage 6_place
read_flow_constraints
source flow/common/clock_settings.tcl

# Give every port a buffer or inverter of its own, so that the level above
# meets one known pin: a buffer behind each input that meets logic, and one
# ahead of each output that logic or a latch drives
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  set inner [odb::dbNet_create $block port_net_$buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength [lsearch -all -not -regexp $masters {^(BUF|HB|INV|SDF|DFF|DLL)}]]} {
      odb::dbNet_destroy $inner
      continue
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      odb::dbNet_destroy $inner
      continue
    }
    $bterm disconnect
    $bterm connect $inner
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    # The net on the port keeps the port's name, as a netlist names it, so
    # that parasitics written by net name read back onto the same wire
    set name [$net getName]
    $inner rename port_net_swap
    $net rename port_net_$buffered
    $inner rename $name
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Keep it through every later repair, which would otherwise remove it as
  # a buffer that timing does not need
  $buffer setDoNotTouch true
  incr buffered
}
global_connect
puts "cts: $buffered ports buffered"

# Take the memories' clock pins off the clock net. The tree builder would
# put them on a macro tree of their own, clocked well apart from the
# registers around them, and hold repair would pay for the gap. Hardened
# blocks stay on the tree.
set clock_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]
set macro_clocks {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::env(MACROS)} {
      lappend macro_clocks [list $iterm $net]
    }
  }
}
foreach pair $macro_clocks {
  [lindex $pair 0] disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the tree, and refuse a clock port that still drives a register
set tree_options {}
run_hooks cts_tree
clock_tree_synthesis {*}$tree_options
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      error "cts: [$net getName] reaches [[$iterm getInst] getName] without a tree"
    }
  }
}

# Nets of the register tree behind a clock port, through buffers alone,
# with the register clock pins on each
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      dict set leaves $net $sinks
    }
  }
  return $leaves
}

# Hang each macro on the register tree: a buffer of its own next to its
# clock pin, on the same net as the leaf buffer of the nearest registers, so
# that the macro is clocked with the registers that feed and read it. The
# buffer is stronger than most leaves, because the macro's clock pin alone
# loads it with 25 fF.
set dbu [$block getDefUnits]
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set tree_leaves {}
set index 0
foreach pair $macro_clocks {
  lassign $pair iterm root
  if {![dict exists $tree_leaves $root]} {
    dict set tree_leaves $root [register_leaves $root]
    puts "cts: [dict size [dict get $tree_leaves $root]] leaf nets on the register tree of [$root getName]"
  }
  set leaves [dict get $tree_leaves $root]
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 1e18
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      set box [$sink getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s beside the registers of %s, %.1f um away" \
    [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Legalize the tree's buffers
detailed_placement
check_placement

# Tree as built
report_cts -out_file $reports/7_cts_tree.txt

run_hooks cts
save_stage 7_cts
