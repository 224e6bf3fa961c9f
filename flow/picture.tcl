source flow/kit.tcl

# VIEWS
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $kit_flavors] {
  read_lef $lef
}
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
