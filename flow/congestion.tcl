source flow/setup.tcl

# congestion before the clock tree
load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/detail_place/congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary
