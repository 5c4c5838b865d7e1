# Bad case for scripts/inline_sdc.py --resolved: a constraint that still
# depends on a global variable, which a hand-off file cannot set
create_clock -name clk -period 741 [get_ports clk]
if {$::fast_ports} {
  set_load 2 [all_outputs]
}
