source flow/setup.tcl

load_stage floorplan

# clock at the south centre, on a track of its layer
set die [[ord::get_db_block] getDieArea]
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_vertical]]
set xs [$tracks getGridX]
set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre [microns [expr {[lindex $xs 0] + round(($centre - [lindex $xs 0]) / double($pitch)) * $pitch}]]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre [expr {[microns [$die yMin]] + 0.2}]] \
  -pin_size {0.024 0.4}

constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

save_stage pins
