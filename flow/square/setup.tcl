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

# repair pads the short paths from out_tready at their endpoints rather than at the port, because every setup
# path from the port would pass a pad there; setup repair pads hold misses too
proc ready_nets {} {
  set bterm [[ord::get_db_block] findBTerm out_tready]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

rename repair_timing release_repair_timing
proc repair_timing {args} {
  set kept {}
  foreach net [ready_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  set result [uplevel 1 [list release_repair_timing {*}$args]]
  foreach net $kept {
    $net setDoNotTouch 0
  }
  return $result
}
