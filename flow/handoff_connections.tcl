source flow/handoff_common.tcl

read_physical_views
read_db $handoff_database
set channel [open $::env(CHECK_CONNECTIONS) w]
foreach connection [connections] {
  puts $channel $connection
}
close $channel
puts "handoff: wrote $::env(CHECK_CONNECTIONS)"
