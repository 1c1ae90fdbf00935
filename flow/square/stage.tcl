# a stage of the square derivative: the release stage scripts run unchanged, with the derivative's settings
# and procedures read right after flow/setup.tcl, and each stage loading the one that make names before it
rename source release_source

proc source {args} {
  set result [uplevel 1 [list release_source {*}$args]]
  if {[lindex $args end] eq "flow/setup.tcl"} {
    uplevel #0 {release_source flow/square/settings.tcl}
    uplevel #0 {release_source flow/square/setup.tcl}
  }
  return $result
}

source $::env(STAGE_SCRIPT)
