source flow/handoff_common.tcl

set corner $::env(HANDOFF_CORNER)
read_physical_views
read_corner_libs $corner
read_db $handoff_database
read_spef $handoff/${design}_$corner.spef

# the functional constraints without the driving cells, which the model would count into every arc
set commands {}
foreach command [sdc_commands $handoff/${design}_func.sdc] {
  if {![string match set_driving_cell* $command]} {
    lappend commands $command
  }
}
set constraints $handoff/${design}_$corner.sdc.draft
write_commands $constraints $commands
read_sdc $constraints
file delete $constraints

write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib
puts "handoff: wrote $handoff/${design}_$corner.lib"
