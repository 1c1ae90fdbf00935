source flow/setup.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan pins to their chain ends
constrain_pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# a buffer at every port, so no port meets logic directly
buffer_ports -inputs -outputs

# electrical and setup repair
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_cell_figures
report_slack_figures
save_stage detail_place
