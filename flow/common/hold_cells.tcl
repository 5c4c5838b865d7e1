# Hold cells

# Free the delay cells for hold repair alone. The macro inputs need about
# 50 ps each at the fast corner, which plain buffers give only in chains
# that crowd the channels at the macro pins.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
unset_dont_use $hold_cells
