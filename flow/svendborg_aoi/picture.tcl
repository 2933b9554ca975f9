foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the cells and macros under the grid
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_OUT)
