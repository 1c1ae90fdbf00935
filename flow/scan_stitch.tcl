source flow/setup.tcl

load_stage place

set block [ord::get_db_block]

# clock domain of a net
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|HB|CKINV)} $master]} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  set ::root_of($net) $root
  return $root
}

# driver of a data net
proc data_source {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [data_source [$input getNet]]
      }
    }
    if {[regexp {^SDFH} $master]} {
      return [list flop $driver]
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk reg_clk}} {
      error "scan: [$inst getName] is clocked from '$domain', not from clk or reg_clk"
    }
    set domain_of($inst) $domain
    lappend flops [concat [list $inst] [centre $inst]]
  }
}

# synchronizer first stages
set first_stages {}
foreach entry $flops {
  set inst [lindex $entry 0]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [data_source $net] kind source
  if {($kind eq "port") || ($kind eq "flop" && $domain_of($source) ne $domain_of($inst))} {
    set first_stage($inst) 1
  }
}

set register_flops [lmap entry $flops {expr {$domain_of([lindex $entry 0]) eq "reg_clk" ? $entry : [continue]}}]
set core_flops [lmap entry $flops {expr {$domain_of([lindex $entry 0]) eq "clk" ? $entry : [continue]}}]
set total [llength $flops]
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
puts "scan: $total flops, [llength $register_flops] on reg_clk, [array size first_stage] first stages of synchronizers"

# balanced chain lengths
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$base + ($chain < $longer ? 1 : 0)}]
}
if {[llength $register_flops] > [lindex $lengths 0]} {
  error "scan: [llength $register_flops] reg_clk flops do not fit at the head of one chain of [lindex $lengths 0]"
}
set core_lengths [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - [llength $register_flops]}]]

# regions by recursive bisection
proc bisect {points counts} {
  if {[llength $counts] == 1} {
    return [list $points]
  }
  set half [expr {[llength $counts] / 2}]
  set low_counts [lrange $counts 0 [expr {$half - 1}]]
  set high_counts [lrange $counts $half end]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set cut [tcl::mathop::+ {*}$low_counts]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_counts] \
    [bisect [lrange $sorted $cut end] $high_counts]]
}

# chain 0 takes the region nearest the reg_clk flops, which sit by the register port
set regions [bisect $core_flops [lsort -integer $core_lengths]]
if {[llength $register_flops]} {
  set reference_y [expr {[tcl::mathop::+ {*}[lmap point $register_flops {lindex $point 2}]] / [llength $register_flops]}]
  set reference_x [expr {[tcl::mathop::+ {*}[lmap point $register_flops {lindex $point 1}]] / [llength $register_flops]}]
} else {
  lassign [core_box] reference_x reference_y
}
set smallest [lindex [lsort -integer $core_lengths] 0]
set best -1
set best_distance 1e12
for {set index 0} {$index < [llength $regions]} {incr index} {
  set region [lindex $regions $index]
  if {[llength $region] != $smallest} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 1}]] / max(1, [llength $region])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $region {lindex $point 2}]] / max(1, [llength $region])}]
  set distance [expr {hypot($x - $reference_x, $y - $reference_y)}]
  if {$distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
set regions [concat [list [lindex $regions $best]] [lreplace $regions $best $best]]

# order inside a region: up the west half and down the east half in bands, so both ends lie south
proc order_region {points} {
  if {[llength $points] < 2} {
    return $points
  }
  set sorted [lsort -real -index 1 $points]
  set middle [expr {[llength $sorted] / 2}]
  set result {}
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] direction {increasing decreasing} {
    set xs [lmap point $half {lindex $point 1}]
    set ys [lmap point $half {lindex $point 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(1.0, sqrt($width * $height / [llength $half]) * 2)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set rows {}
    foreach point $half {
      dict lappend rows [expr {int(([lindex $point 2] - $bottom) / $band)}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "decreasing"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      lappend result {*}[expr {$flip ? [lreverse $row] : $row}]
      set flip [expr {!$flip}]
    }
  }
  return $result
}

proc first_stage_at_end {chain} {
  return [info exists ::first_stage([lindex $chain end 0])]
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [order_region [lindex $regions $index]]
  if {$index == 0} {
    set chain [concat [order_region $register_flops] $chain]
  }

  # no chain ends on a synchronizer's first stage: swap the end with an earlier flop of its clock
  set position [expr {[llength $chain] - 1}]
  while {[first_stage_at_end $chain] && $position > 0} {
    incr position -1
    set last [lindex $chain end]
    if {$domain_of([lindex $chain $position 0]) ne $domain_of([lindex $last 0])} {
      continue
    }
    set chain [lreplace $chain end end [lindex $chain $position]]
    set chain [lreplace $chain $position $position $last]
  }
  if {[first_stage_at_end $chain]} {
    error "scan: chain $index can only end on a synchronizer's first stage"
  }
  lappend chains $chain
}

# chain wiring
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[string map {\\ {} . _ [ _ ] _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# unread nets and their drivers
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[llength [lmap iterm [$driver getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}
    }]]} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unread $input
    }
  }
}

set lockup [[ord::get_db] findMaster $lockup_master]
set report [open $build/scan_stitch/chains.txt w]
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  set previous_domain ""
  set previous_inst ""
  set inverted 0
  puts $report "chain $index length [llength $chain] from scan_in\[$index\] to scan_out\[$index\]"
  foreach entry $chain {
    set inst [lindex $entry 0]
    if {$previous_domain ne "" && $domain_of($inst) ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[lmap value [lrange $entry 1 2] {dbu $value}]
      $latch setPlacementStatus PLACED
      puts $report "  latch [$latch getName] $previous_domain to $domain_of($inst)"
    }
    [$inst findITerm SI] connect $previous
    set inverted [expr {!$inverted}]
    puts $report "  [expr {$inverted ? {inverted} : {true}}] $domain_of($inst) [$inst getName]"
    set previous [output_net $inst QN]
    set previous_domain $domain_of($inst)
    set previous_inst $inst
  }

  # scan output from the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port connect $previous
  if {$old ne "NULL"} {
    remove_unread $old
  }
  lappend lengths [llength $chain]
}
close $report

puts "scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

global_connect
save_stage scan_stitch
