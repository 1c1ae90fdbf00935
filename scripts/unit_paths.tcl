source flow/setup.tcl

# every setup endpoint of a stage under a slack bound, with its worst path's logic depth and start, for the table by unit
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "detail_place"}]
set bound [expr {[info exists ::env(PATH_SLACK_BOUND)] ? $::env(PATH_SLACK_BOUND) : 20}]
set ::clock_tree_built [expr {$stage ni {floorplan pins power scan_swap place scan_stitch detail_place}}]
read_views
read_db [stage_file $stage odb]
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
if {[file exists [stage_file $stage spef]]} {
  read_spef -corner slow [stage_file $stage spef]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set out [open $::env(PATH_TABLE) w]
puts $out "endpoint\tstartpoint\tslack_ps\tdepth"
set count 0
foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $bound] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      incr depth
    }
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "%s\t%s\t%.1f\t%d" $end $start [get_property $path slack] [expr {$depth - 1}]]
  incr count
}
close $out
puts "paths: $count setup endpoints under $bound ps in $::env(PATH_TABLE)"
