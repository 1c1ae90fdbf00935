source flow/handoff_common.tcl

# the hold constraint that the abstract writer gives one input against flat timing in the same session, without
# derates, before and after one cell arc is held at its flat delay on the input's earliest path through it
set corner $::env(PROBE_CORNER)
set port $::env(PROBE_PORT)
set arc_from $::env(PROBE_ARC_FROM)
set arc_to $::env(PROBE_ARC_TO)
set model $::env(PROBE_MODEL)

read_physical_views
read_corner_libs $corner
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $::env(PROBE_SDC)
unset_timing_derate

# the rising-input hold constraint of the port, first table value
proc model_hold {} {
  write_timing_model -library_name probe $::model
  set channel [open $::model]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$::port\")" $text]
  if {$start < 0 || [set start [string first hold_rising $text $start]] < 0} {
    error "probe: no hold_rising constraint for $::port in $::model"
  }
  if {![regexp -start $start {rise_constraint\(\w+\) \{\s*values\("([-0-9.]+)} $text -> value]} {
    error "probe: no rise_constraint values for $::port in $::model"
  }
  return $value
}

# the same from flat timing: the earliest path's slack less the hold uncertainty
proc flat_path {} {
  set path [lindex [find_timing_paths -rise_from [get_ports $::port] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "probe: no hold path from $::port"
  }
  return $path
}
set uncertainty $::env(PROBE_HOLD_UNCERTAINTY)
proc flat_hold {} {
  return [format %.2f [expr {-[get_property [flat_path] slack] - $::uncertainty}]]
}

puts "probe: $corner $port rising, hold constraint without derates: flat [flat_hold] ps, abstract [model_hold] ps"

set through [lindex [find_timing_paths -rise_from [get_ports $port] -through [get_pins $arc_to] -path_delay min \
  -group_path_count 1] 0]
if {$through eq ""} {
  error "probe: no hold path from $port through $arc_to"
}
set delay ""
set previous ""
foreach point [get_property $through points] {
  set pin [get_full_name [get_property $point pin]]
  if {$previous eq $arc_from && $pin eq $arc_to} {
    set delay [expr {[get_property $point arrival] - $previous_arrival}]
  }
  set previous $pin
  set previous_arrival [get_property $point arrival]
}
if {$delay eq ""} {
  error "probe: the earliest path from $port through $arc_to does not pass $arc_from"
}
set_assigned_delay -cell -min -from [get_pins $arc_from] -to [get_pins $arc_to] $delay
puts [format "probe: %s to %s held at its flat early delay %.3f ps: flat %s ps, abstract %s ps" $arc_from $arc_to \
  $delay [flat_hold] [model_hold]]
file delete $model
