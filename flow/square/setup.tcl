# each stage starts from the stage that make names before it, so the spare stage can stand between detailed
# placement and the clock tree
rename load_stage release_load_stage
proc load_stage {stage} {
  if {[info exists ::env(PREVIOUS_STAGE)] && $::env(PREVIOUS_STAGE) ne ""} {
    set stage $::env(PREVIOUS_STAGE)
  }
  release_load_stage $stage
}

# middle band between the two macro rows
proc middle_band {} {
  lassign [core_box] x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2}]
  set low $y0
  set high $y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$top <= $middle} {
      set low [expr {max($low, $top)}]
    } elseif {$bottom >= $middle} {
      set high [expr {min($high, $bottom)}]
    }
  }
  return [list $low $high]
}
