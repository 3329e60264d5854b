# Picture of the global route's congestion
# The layout comes as DEF without its routing guides, so the global router runs again here
# on the same placement, with the routing layers and layer adjustments of the layout
# settings (LAYOUT_SETTINGS, where the last setting of a variable wins).
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# Layout settings
set settings_text ""
foreach path $::env(LAYOUT_SETTINGS) {
  set settings [open $path]
  append settings_text [read $settings] "\n"
  close $settings
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS} {
  set matches [regexp -all -inline -line "^\\s*export\\s+$variable\\s*\\??=\\s*(.*\\S)\\s*\$" $settings_text]
  if {[llength $matches] == 0} {
    puts "ERROR: $variable is not set in $::env(LAYOUT_SETTINGS)"
    exit 1
  }
  set value($variable) [lindex $matches end]
}

# Global route
set_routing_layers -signal $value(MIN_ROUTING_LAYER)-$value(MAX_ROUTING_LAYER)
foreach {layer adjustment} $value(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Picture
# The heat map is filled from the router's result when it is rebuilt.
gui::set_heatmap Routing rebuild
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Misc/Instances/Blockages} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE)
