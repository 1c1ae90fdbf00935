source flow/handoff_common.tcl

set mode $::env(HANDOFF_MODE)
read_views
read_db $handoff_database

# parasitics before the constraints, because the port budgets take the registers' mean clock arrival
foreach corner {SS FF} {
  read_spef -corner [dict get $corner_name $corner] $handoff/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/$mode.sdc"}]
write_sdc -no_timestamp -digits 6 $handoff/${design}_$mode.sdc
report_slack_figures
puts "handoff: wrote $handoff/${design}_$mode.sdc"
