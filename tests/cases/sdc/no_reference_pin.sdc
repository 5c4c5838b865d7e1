# Bad case for scripts/inline_sdc.py --resolved: a mode written back before
# the clock tree was built, so no budget has a reference pin
create_clock -name clk -period 741.0000 [get_ports {clk}]
set_input_delay 444.6000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rst_n}]
