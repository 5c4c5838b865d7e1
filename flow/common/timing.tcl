# Slack of one mode after placement

source flow/common/session.tcl
set mode $::env(MODE)
open_stage 6_place
read_sdc constraints/$level/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst paths and totals
set file $reports/6_place_timing_$mode.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# Summary line, with the logic depth of the worst path
set setup [worst_slack -max]
set hold [worst_slack -min]
set total [total_negative_slack -max]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]
set levels 0
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    incr levels
  }
}
set line [format "%-8s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  cells %3d  %s -> %s" \
  $mode $setup $total $hold $levels $start $end]
puts "timing: $line"
set summary [open $reports/6_place_timing_summary_$mode.txt w]
puts $summary $line
close $summary

run_hooks timing
