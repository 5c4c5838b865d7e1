# Level synthesis

set top $::env(LEVEL)
set reports $::env(LEVEL_DIR)/reports

set_thread_count $::env(THREADS)

# Libraries, macros last
foreach file $::env(LIBERTY) {
  read_liberty $file
}
set_dont_use $::env(DONT_USE)
read_lef $::env(LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree cancels at the ports
set_layout_estimate -figures {latency 0}

# Keep every register of the RTL under its own name and polarity, so that
# sign-off can pair the netlist with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set defines {}
foreach define $::env(DEFINES) {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL)

# Flow mode constraints, which source the sign-off port budget script
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Write the inner stages beside the netlist as hints for the equivalence
# check. They leave the netlist unchanged.
synthesize -stages $::env(LEVEL_DIR)/1_synth_stages

# Reports
report_results > $reports/1_synth_results.txt
report_cell_usage > $reports/1_synth_cells.txt
report_estimate -path_count 4 > $reports/1_synth_estimate.txt
report_checks -path_count 20 > $reports/1_synth_paths.txt

write_netlist $::env(NETLIST)
