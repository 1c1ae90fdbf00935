source flow/setup.tcl

load_stage floorplan

# clock at the south centre
set die [[ord::get_db_block] getDieArea]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre [expr {[microns [$die yMin]] + 0.2}]] \
  -pin_size {0.024 0.4}

constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage pins
