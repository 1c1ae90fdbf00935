source flow/handoff_common.tcl

read_views
read_verilog $::env(CHECK_NETLIST)
link_design $design
foreach corner {SS FF} {
  read_spef -corner [dict get $corner_name $corner] $handoff/${design}_$corner.spef
}

if {$::env(CHECK_PROJECT)} {
  set ::clock_tree_built 1
}
puts "handoff: read begin"
read_sdc $::env(CHECK_SDC)
puts "handoff: read end"
report_slack_figures
write_port_slacks $::env(CHECK_SLACKS) every
puts "handoff-check: PASS"
