source flow/setup.tcl

set ::clock_tree_built 1
load_stage clock
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route; a route that does not fit stops the stage before detailed routing
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/route/congestion.rpt -verbose
report_wire_length -net * -global_route -summary

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# antennas on the global routes; the kit's LEF has no antenna rules, so this mostly confirms none
repair_antennas
check_antennas

set_thread_count $route_threads
detailed_route -output_drc $build/route/route_drc.rpt -verbose 0

# the router's own count of what is left
set violations 0
if {[file exists $build/route/route_drc.rpt]} {
  set channel [open $build/route/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "route: $violations router violations"
check_antennas
report_wire_length -net * -detailed_route -summary

# write before extraction, which drops the router's patches
report_cell_figures
save_stage route
write_verilog [stage_file route v]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file route spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file route spef]
}
report_slack_figures
