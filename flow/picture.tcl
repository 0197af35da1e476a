foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
