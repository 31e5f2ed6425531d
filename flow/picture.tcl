# Layout picture

source flow/common.tcl

# Views and the layout
read_views
read_def $::env(PICTURE_DEF)

# Cells, macros, pads, rows and the supply grid; signal wires and fill cells would hide the rest
proc save_picture {} {
  gui::fit
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Nets/Reset" visible false
  gui::set_display_controls "Nets/Tie off" visible false
  gui::set_display_controls "Nets/Scan" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Rows/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  save_image -width 800 $::env(PICTURE_FILE)
}

# The picture needs the layout viewer, which runs the procedure once it is drawn
gui::show save_picture false
