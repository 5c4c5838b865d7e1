# Scan flip-flops

source flow/common/session.tcl
open_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable reaches every scan flip-flop straight from its port, and the
# placement stage buffers it into a tree
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Replace each plain flip-flop by its scan twin of the same drive and
# flavour. The twin has two more pins, so the database cannot swap the master
# in place: the new cell takes the old one's name and nets.
set swapped 0
set skipped {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend skipped $name
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_cell [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_cell findITerm $pin] connect $net
  }
  [$scan_cell findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

puts "scan: $swapped flip-flops swapped, [llength $skipped] left off the chains, $kept other flip-flops and latches kept"
foreach name $skipped {
  puts "scan: left off the chains: $name"
}
if {$swapped == 0} {
  error "no flip-flop was swapped"
}

run_hooks scan
save_stage 3_scan
