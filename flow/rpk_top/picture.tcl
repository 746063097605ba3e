source flow/common/kit.tcl
source flow/common/picture.tcl
source flow/rpk_top/settings.tcl

read_top_lefs
read_db $::env(TOP_DIR)/$::env(SOURCE).odb

# the top is five times wider than a partition, so it is drawn at a finer scale for its cells to show
proc draw_top {path} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  save_image -width $::env(WIDTH) $path
}

# the routed top shows its M3 and M4 wires, as the partition's pictures do
set picture $::env(TOP_DIR)/rpk_top_$::env(NAME).png
file delete $picture
if {$::env(SOURCE) eq "final"} {
  save_layout_picture $picture $::env(WIDTH)
} else {
  gui::show [list draw_top [file normalize $picture]] false
}
if {![file exists $picture]} {
  error "no picture written to $picture"
}
