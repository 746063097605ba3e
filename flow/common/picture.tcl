# Only cell outlines and pins are drawn, since the cells' own shapes and the
# supply straps hide the placement and make a large file.
proc draw_layout {path width} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $width $path
}

proc save_layout_picture {path {width 640}} {
  if {![ord::openroad_gui_compiled]} {
    error "openroad has no gui for pictures"
  }
  gui::show [list draw_layout [file normalize $path] $width] false
  if {![file exists $path]} {
    error "no picture written to $path"
  }
}
