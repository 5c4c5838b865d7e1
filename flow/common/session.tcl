# Layout session set-up

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set level_flow $::env(LEVEL_FLOW)
set platform $::env(PLATFORM_DIR)
set reports $level_dir/reports

# Technology, cells and macros
foreach file $::env(LEF) {
  read_lef $file
}
foreach file $::env(LIBERTY) {
  read_liberty $file
}

# Source the router's own commands for this stage, where there are any
proc run_hooks {stage} {
  foreach hook [lsort [glob -nocomplain $::env(LAYOUT_HOOKS)/$stage.tcl]] {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# Open a checkpoint of an earlier stage
proc open_stage {name} {
  puts "open: $::level_dir/$name.odb"
  read_db $::level_dir/$name.odb
}

# Read the flow mode's constraints and the platform's wire values
proc read_flow_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Save a stage's checkpoint as a database and a DEF
proc save_stage {name} {
  write_db $::level_dir/$name.odb
  write_def $::level_dir/$name.def
  puts "saved: $::level_dir/$name.odb"
}
