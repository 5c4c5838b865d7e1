# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set level_dir $::env(LEVEL_DIR)
set block_dir $::env(BLOCK_DIR)
set reports $level_dir/reports

# Cells and macros of the corner, and the LEF that linking needs
define_corners $corner
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(LEF) {
  read_lef $file
}
read_verilog $block_dir/final.v
read_verilog $level_dir/final.v
link_design -hier razorbill

# Parasitics: the top's wires, then each partition copy's
read_spef $level_dir/final.spef
set file [open $level_dir/final.v]
set found [regexp -all -inline -line {^\s*conv_partition\s+(\S+)\s*\(} [read $file]]
close $file
set copies [lsort [lmap {match name} $found {set name}]]
if {[llength $copies] != 4} {
  error "flat_timing: [llength $copies] copies of conv_partition in the top, not 4"
}
foreach copy $copies {
  read_spef -path $copy $block_dir/final.spef
}

# Every net with a wire must carry parasitics
report_parasitic_annotation -report_unannotated > $reports/flat_${mode}_${corner}_annotation.txt

# Constraints of the mode, with the built trees
set ::clock_tree_built 1
read_sdc constraints/razorbill/$mode.sdc
if {$mode ne "shift"} {
  # The partition's own constraints outside shift: its scan ports have no
  # at-speed paths, since the tester drives and strobes them only while
  # shifting at 10 ns
  set_false_path -through [get_pins [lmap copy $copies {string cat $copy "/scan_in*"}]]
  set_false_path -through [get_pins [lmap copy $copies {string cat $copy "/scan_out*"}]]
}
if {$mode eq "mbist"} {
  # The partition's memory test select, as its own mbist constraints hold it
  set pins [get_pins -quiet [lmap copy $copies {string cat $copy "/u_control.command_sel_q*/QN"}]]
  if {[llength $pins] != 4} {
    error "flat_timing: [llength $pins] memory test select registers in the partitions, not 4"
  }
  set_case_analysis 0 $pins
}
set_propagated_clock [all_clocks]

# Worst paths and limit violations
set name flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/${name}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/${name}_paths.txt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $reports/${name}_paths.txt

set file [open $reports/flat_${mode}_${corner}_annotation.txt]
if {![regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated]} {
  error "flat_timing: no count of unannotated drivers in $reports/flat_${mode}_${corner}_annotation.txt"
}
close $file

set setup [worst_slack -max]
set hold [worst_slack -min]
set file [open $reports/$name.txt w]
puts $file [format "%-8s %-6s %8.1f %10.1f %8.1f %10.1f %8d" $mode $corner $setup [total_negative_slack -max] \
  $hold [total_negative_slack -min] $unannotated]
close $file
puts [format "flat_timing: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
