foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells, memories and pins, without the supply grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
