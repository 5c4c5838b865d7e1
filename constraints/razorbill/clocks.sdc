# Razorbill clocks

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 22 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 22 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the derate. Their
# setup and hold checks both grow, because a shrunk hold check would help.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells
set_timing_derate -early -cell_check 1.10 $memory_cells
set_timing_derate -late -cell_check 1.10 $memory_cells
