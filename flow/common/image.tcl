# Picture of the placed floorplan

foreach file $::env(LEF) {
  read_lef $file
}
read_def $::env(LEVEL_DIR)/6_place.def

# Draw the cells and macros without the supply grid, once the window is up
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}
# Draw at 0.25 um a pixel unless the caller asks for another scale
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
gui::show "$view; save_image -resolution $resolution $::env(IMAGE)" false
