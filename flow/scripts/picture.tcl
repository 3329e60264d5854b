# Picture of a placed layout, with the supply grid and blockages hidden
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Blockages} false} \
  $::env(PICTURE)
