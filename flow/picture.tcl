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
# Without a window the display controls take no effect, so the options go with the
# image itself: no supply nets and no M8 or M9.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(PICTURE_FILE)
