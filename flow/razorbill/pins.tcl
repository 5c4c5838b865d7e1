# Top pins

# Bring the events and the link clock in on the west edge at the spine, and
# take the output stream out on the east edge at the spine
set spine_low [expr {$spine_bottom + 5.0}]
set spine_high [expr {$spine_top - 5.0}]
set_io_pin_constraint -region left:$spine_low-$spine_high -group -order \
  -pin_names [get_ports {link_clk link_rst_n ev_valid ev_ready ev_data*}]
set_io_pin_constraint -region right:$spine_low-$spine_high -group -order \
  -pin_names [get_ports {m_axis_*}]

# Put the TAP and scan ports on the south edge, clear of the keep-out and of
# the clock entry at the center. The chains of the east partitions (1 and 3)
# leave from the east half, all others from the west half.
set south_start [expr {$keepout_um + 5.0}]
set center [expr {$die_width / 2}]
set clock_room 10.0
set west_half bottom:$south_start-[expr {$center - $clock_room}]
set east_half bottom:[expr {$center + $clock_room}]-[expr {$die_width - $edge_um}]
set east_ports {}
set west_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set east 0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in {u_partition1 u_partition3}} {
        set east 1
      }
    }
  }
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    if {$east} {
      lappend east_ports $name
    } else {
      lappend west_ports $name
    }
  }
}
set_io_pin_constraint -region $west_half -group -order \
  -pin_names [get_ports {tck trst_n tms tdi tdo test_mode scan_en}]
set_io_pin_constraint -region $west_half -pin_names [get_ports $west_ports]
set_io_pin_constraint -region $east_half -pin_names [get_ports $east_ports]

# Put the core clock and reset at the center of the south edge, under the
# channel between partitions 2 and 3 that takes the clock up to the spine
place_pin -pin_name clk -layer M5 -location [list $center 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$center + 2.0}] 0] -force_to_die_boundary

# Place the rest within their regions
place_pins -hor_layers M4 -ver_layers M5
