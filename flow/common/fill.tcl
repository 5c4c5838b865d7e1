# Fill

source flow/common/session.tcl
open_stage 10_route

# Fill every gap in the rows, which the design rule deck wants, with plain
# fillers of both flavours, so that each gap takes the flavour of its
# neighbours. Decap cells are left out, because those placed after routing
# can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

run_hooks fill
save_stage 11_fill
