source flow/setup.tcl

# timing of one stage in one mode
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "detail_place"}]
set ::clock_tree_built [expr {$stage ni {floorplan pins power scan_swap place scan_stitch detail_place}}]
read_views
read_db [stage_file $stage odb]
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
if {[file exists [stage_file $stage spef]]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_file $stage spef]
  }
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

report_slack_figures
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format end
  report_checks -corner $corner -path_delay min -group_path_count 5 -format end
}
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the timer lists an input that nothing reads as an unconstrained endpoint
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    puts "unread input: [$bterm getName]"
  }
}
check_setup -verbose
