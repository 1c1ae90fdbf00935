# a stage of release 3.0, the 1.6 GHz grade: release 2.0's stage wrapper, settings and scripts run unchanged, and
# the grade's own settings are read right after the slot's, so that they take the place of those they name
rename source grade_source

proc source {args} {
  set result [uplevel 1 [list grade_source {*}$args]]
  if {[lindex $args end] eq "flow/square/settings.tcl"} {
    uplevel #0 {grade_source flow/fast/settings.tcl}
  }
  return $result
}

grade_source flow/square/stage.tcl
