# Shift views against flat timing

# The top at SS in shift mode, flat or on the partition's shift view
set timing $::env(TIMING)
if {$timing eq "flat"} {
  source flow/razorbill/flat_timing.tcl
} else {
  define_corners ss
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
  foreach file $::env(LEF) {
    read_lef $file
  }
  read_verilog $::env(LEVEL_DIR)/final.v
  link_design razorbill
  read_spef $::env(LEVEL_DIR)/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/razorbill/shift.sdc
  set_propagated_clock [all_clocks]
}

# Worst setup or hold path of a scan port: the port, the check, the slack,
# the time at the port that the far side sets, the far end, and for a latch
# at the end its enable pin and the value that opens it. Such a latch is
# checked at its closing edge, as a view checks it.
proc port_path {port check} {
  set delay [dict get {setup max hold min} $check]
  set side [expr {[string match scan_in* $port] ? "-from" : "-to"}]
  set ends [find_timing_paths $side [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "shift views: [llength $ends] $check paths at $port"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set points [get_property $end points]
  if {$side eq "-to"} {
    set far [get_full_name [get_property $end startpoint]]
    return [list $port $check $slack [get_property [lindex $points end] arrival] $far {}]
  }
  set far [get_full_name [get_property $end endpoint]]
  set arrival [get_property [lindex $points 0] arrival]
  if {$check eq "hold"} {
    return [list $port $check $slack [expr {$arrival - $slack}] $far {}]
  }
  set latch {}
  with_output_to_variable text {report_checks -from [get_ports $port] -path_delay max}
  if {[regexp {(positive|negative) level-sensitive latch} $text -> level]} {
    if {![regexp {max time borrow\s+(-?[\d.]+).*actual time borrow\s+(-?[\d.]+)} $text -> most actual]} {
      error "shift views: no time borrowed at $far"
    }
    set slack [expr {$slack + $most - $actual}]
    set enable [get_full_name [get_property $end endpoint_clock_pin]]
    set latch [list $enable [expr {$level eq "negative" ? 0 : 1}]]
  }
  list $port $check $slack [expr {$arrival + $slack}] $far $latch
}

# Both checks of every scan port
set paths {}
foreach port [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]] {
  lappend paths [port_path $port setup] [port_path $port hold]
}

# Hold those latches open and time their paths again to the register behind
# them, which binds as soon as the data arrives while a latch is open. The
# tighter of the two checks counts.
set latches [lsort -unique [lsearch -all -inline -not [lmap path $paths {lindex $path 5}] {}]]
foreach latch $latches {
  set_case_analysis [lindex $latch 1] [get_pins [lindex $latch 0]]
}
set rows {}
foreach path $paths {
  lassign $path port check slack time far latch
  if {$latch ne ""} {
    lassign [port_path $port setup] - - open_slack open_time open_far
    if {$open_slack < $slack} {
      lassign [list $open_slack $open_time $open_far] slack time far
    }
  }
  dict set rows [list $port $check] [list $slack $time $far]
}
puts "shift views: $timing timing of [dict size $rows] paths, [llength $latches] latches held open"

# Write this run's paths
set file [open $::env(PATHS_REPORT) w]
dict for {key row} $rows {
  puts $file [format "%-13s %-5s %9.1f %9.1f %s" {*}$key {*}$row]
}
close $file
if {$timing ne "flat"} {
  exit
}

# Compare each path through a partition pin with the view's. The view's
# own error is the difference of the times at the port, positive where the
# view is the more optimistic.
set file [open $::env(VIEW_REPORT)]
set view {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line port check slack time far
  dict set view [list $port $check] [list $slack $time $far]
}
close $file
set table [open $::env(TABLE) w]
puts $table "shift views against flat timing at SS, ps: slack with the view, flat, their difference, the view's own error"
set count 0
set worst 0.0
set over {}
foreach key [dict keys $view] {
  lassign [dict get $view $key] view_slack view_time view_far
  if {![regexp {^([^/]+)/scan_(in|out)\[\d+\]$} $view_far -> copy]} {
    continue
  }
  if {![dict exists $rows $key]} {
    error "shift views: no flat path for $key"
  }
  lassign [dict get $rows $key] flat_slack flat_time flat_far
  if {![string match $copy/* $flat_far]} {
    error "shift views: $key reaches $view_far on the view but $flat_far flat"
  }
  lassign $key port check
  set sign [expr {($check eq "setup") == [string match scan_in* $port] ? 1 : -1}]
  set own [expr {$sign * ($view_time - $flat_time)}]
  set line [format "%-13s %-5s %9.1f %9.1f %7.1f %7.1f  %s" $port $check $view_slack $flat_slack \
    [expr {$view_slack - $flat_slack}] $own $flat_far]
  puts $table $line
  incr count
  set worst [expr {max($worst, abs($own))}]
  if {abs($own) > $::env(BOUND)} {
    lappend over $line
  }
}
if {$count != $::env(BOUNDARY_PATHS)} {
  error "shift views: $count paths through the partitions' pins, not $::env(BOUNDARY_PATHS)"
}
set summary [format "shift views: %d paths through the partitions' pins, the view's own error at most %.1f ps, bound %s ps" \
  $count $worst $::env(BOUND)]
puts $table $summary
close $table
puts $summary
if {[llength $over]} {
  puts [join $over \n]
  error "shift views: [llength $over] paths where the view's own error exceeds $::env(BOUND) ps"
}
