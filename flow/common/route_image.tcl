# Picture of a routed level, at IMAGE_RESOLUTION um a pixel (0.1 unless
# given)

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]

foreach file $::env(LEF) {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# Draw the cells and the signal wires without the supply grid and the
# fillers, once the window is up
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
gui::show "$view; save_image -resolution $resolution $::env(IMAGE)" false
