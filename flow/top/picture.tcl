foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# save_image needs the viewer, which gui::show starts without a window. The
# metal of the macros is hidden so that the placed cells and the top's own
# wires on the chosen layers show.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach layer [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M1"}] {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::fit
  save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}] $::env(PICTURE_PNG)
} false
