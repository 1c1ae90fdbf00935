source flow/setup.tcl

load_stage scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# first spread for the scan order
global_placement -skip_io -density $place_density

constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage place
