# Top floorplan settings

# Space between the two partitions of a row, at most 10 um
set channel_um 8.64
set channel_max_um 10.0

# Margin between the partitions and the north, west and east edges
set edge_um 10.8

# Test strip along the south edge, taller than the keep-out so that the
# south-west partition sits off the corner
set strip_um 51.03

# Global routing cells of the router on this technology, from the die's
# lower left. A partition's pin edge must leave enough of the cell that
# holds it outside the partition, where the horizontal tracks are free:
# with a 51.3 um strip the south row's pin edge left 0.03 um of it, and the
# wires to two clock pins overflowed there.
set gcell_um 0.57
set gcell_outside_min_um 0.2

# Spine between the rows, for the top's logic and its 16 memories. The
# memories stand 84 um tall in its middle, and every wire from a partition's
# ports runs along the band between them and that partition's pin edge.
# With a spine of 110.16 um the band was 11.6 um on the north side, and
# global route overflowed there on 600 edges; 131.22 um gives each band
# about 23 um.
set spine_um 131.22

# Keep-out at the south-west corner for the process monitor and thermal
# sensor: no cells, and no wires or pins on M1 to M4
set keepout_um 45.0
set keepout_layers {M1 M2 M3 M4}

# Room west of the hash banks for the ingress FIFO, next to the event pins
set ingress_um 27.0

# Core inside the die
set core_margin_um 1.08

# Channel in front of the pin edge of each memory column, wide enough for
# rows that get their own taps
set memory_channel_um 18.9

# Space between memory groups
set memory_group_gap_um 5.4

# Least space between memories that stand back to back. Snapped to the site
# and track grids, abutted columns ended 0.01 to 0.02 um apart, closer than
# the spacing of M1 to M4 between their obstructions, and the router
# counted ten violations there.
set memory_back_gap_um 0.216

# Column at the spine center, between the voxel and rulebook banks, kept
# free of memories for the clock trunk and the gather
set clock_column_um 16.2

# Highest signal layer, which alone crosses the partitions
set top_signal_layer M7

# Edge of each group of ports, as edge and comma-separated patterns
set pin_sides {west link_clk,link_rst_n,ev_* east m_axis_* south clk,rst_n,tck,trst_n,tms,tdi,tdo,test_mode,scan_en,scan_in*,scan_out*}

# Pitch of the bump array
set bump_pitch_um 50.0

# Highest utilization of the core by cells, taps, memories and partitions
set utilization_max_pct 75.0
