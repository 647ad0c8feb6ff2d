foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1600 $::env(PICTURE_DIR)/grid.png
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_DIR)/placed.png
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(PICTURE_DIR)/small.png
