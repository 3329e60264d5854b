# Picture of a placed or routed layout, with the supply grid and blockages hidden
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Blockages} false} \
  $::env(PICTURE)
