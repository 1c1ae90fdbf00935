source flow/setup.tcl

# congestion before the clock tree
load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/detail_place/congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary
