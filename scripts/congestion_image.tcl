source flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $platform/openRoad/make_tracks.tcl

# the same layers and capacity as the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion

save_image -width 800 -display_option {Nets/* false} -display_option {Instances/* false} \
  -display_option [list "Heat Maps/Routing Congestion" true] $::env(IMAGE_FILE)
