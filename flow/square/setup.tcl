# a release stage script names the stage that the release flow has before it; the derivative gives it the files
# of the stage that make names before it, so that its own stages can stand between the release ones
set release_stages {floorplan pins power scan_swap place scan_stitch detail_place clock route eco final}
rename stage_file release_stage_file
proc stage_file {stage suffix} {
  set own [lsearch $::release_stages [file rootname [file tail $::env(STAGE_SCRIPT)]]]
  if {$own > 0 && $stage eq [lindex $::release_stages $own-1] && [info exists ::env(PREVIOUS_STAGE)]} {
    set stage $::env(PREVIOUS_STAGE)
  }
  return [release_stage_file $stage $suffix]
}

# the repair settings of the tool, once the design is loaded
rename load_stage release_load_stage
proc load_stage {stage} {
  release_load_stage $stage
  if {[info exists ::env(REPAIR_HOOK)]} {
    source $::env(REPAIR_HOOK)
  }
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
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[llength $nets] > 1 && ![string match ready_pad* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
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
  if {"-hold" in $args} {
    pad_ready_branches
  }
  return $result
}

# a gate on a net from out_tready whose input there misses the hold margin gets a buffer on that input alone, where
# its setup slack has the reserve: a pad at the flip-flop would delay the gate's other, slower inputs too
proc pad_ready_branches {} {
  set padded 0
  foreach net [ready_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold ne "" && $setup ne "" && $hold < $::hold_margin && $setup > $::hold_pin_setup_reserve} {
        insert_buffer -buffer_cell $::hold_pin_buffer -load_pins [list [get_full_name $pin]] -buffer_name ready_pad \
          -net_name ready_pad
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            [$driver getInst] setDoNotTouch 1
          }
        }
        incr padded
      }
    }
  }
  puts "square: $padded gate inputs on out_tready's nets padded for hold"
}
