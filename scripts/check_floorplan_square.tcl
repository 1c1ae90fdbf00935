source flow/settings.tcl
source flow/square/settings.tcl
# a grade of the slot reads its own settings after the slot's
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  source $::env(FLOORPLAN_SETTINGS)
}
source scripts/spare_list.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/square/detail_place/iwate_bf.odb"}]
set slot_side 390.0
set slot_area [expr {$slot_side * $slot_side}]
set failures 0
set failure_texts {}

proc fail {text} {
  incr ::failures
  lappend ::failure_texts $text
  puts "FAIL: $text"
}

proc pass {text} {
  puts "ok: $text"
}

proc verdict {figure} {
  if {$::failures} {
    puts "check-floorplan-square: FAIL $::failures failures in $::database: [join [lrange $::failure_texts 0 5] {; }]"
    exit 1
  }
  puts "check-floorplan-square: PASS 0 failures in $::database$figure"
  exit 0
}

if {![file exists $database]} {
  fail "no database"
  verdict ""
}
if {[catch {read_db $database} message]} {
  fail "the database does not read: $message"
  verdict ""
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc box {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / double($::dbu)}}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

lassign [box [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box [$block getCoreArea]] x0 y0 x1 y1

# outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set outline_failures $failures
if {$die_width > $slot_side + 1e-3} {
  fail [format "die %.2f um wide, over the %.0f um slot" $die_width $slot_side]
}
if {$die_height > $slot_side + 1e-3} {
  fail [format "die %.2f um high, over the %.0f um slot" $die_height $slot_side]
}
if {$die_width * $die_height > $slot_area + 1e-3} {
  fail [format "die area %.0f um2, over the slot's %.0f um2" [expr {$die_width * $die_height}] $slot_area]
}
if {abs(($x1 - $x0) - $core_width) > 1e-3 || abs(($y1 - $y0) - $core_height) > 1e-3} {
  fail [format "core %.3f x %.3f um, not the settings' %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    $core_width $core_height]
}
if {$failures == $outline_failures} {
  pass [format "die %.2f x %.2f um in the %.0f um slot, core %.3f x %.3f um" $die_width $die_height $slot_side \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# starting utilization
set property [odb::dbDoubleProperty_find $block start_utilization]
if {![info exists start_utilization] || ![info exists start_utilization_band]} {
  fail "the settings give no start_utilization and start_utilization_band"
} elseif {$property eq "NULL"} {
  fail "the database holds no starting utilization"
} else {
  set low [expr {$start_utilization - $start_utilization_band}]
  set high [expr {$start_utilization + $start_utilization_band}]
  if {[$property getValue] < $low || [$property getValue] > $high} {
    fail [format "starting utilization %.2f%% outside %.1f%% to %.1f%%" [$property getValue] $low $high]
  } else {
    pass [format "starting utilization %.2f%%, within %.1f%% to %.1f%%" [$property getValue] $low $high]
  }
}

# macros and their rows
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set boxes($inst) [box [$inst getBBox]]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
if {[llength $macros] != 40} {
  fail "[llength $macros] macros, not 40"
}
set middle [expr {($y0 + $y1) / 2}]
set row_failures $failures
foreach inst $macros {
  set name [$inst getName]
  lassign $boxes($inst) left bottom right top
  if {$left < $x0 - 1e-3 || $right > $x1 + 1e-3 || $bottom < $y0 - 1e-3 || $top > $y1 + 1e-3} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {$bottom > $middle} {
    set row north
    set upright {R0 MY}
  } else {
    set row south
    set upright {MX R180}
  }
  if {[$inst getOrient] ni $upright} {
    fail "$name stands [$inst getOrient] in the $row row, not [join $upright { or }]"
  }
}
if {$failures == $row_failures} {
  pass "[llength $macros] macros fixed in the core, the north row R0 or MY, the south row MX or R180"
}

# pin edges facing channels
proc pin_edge {inst} {
  lassign $::boxes($inst) left bottom right top
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
    if {abs($pin_left - $left) < 0.1} {
      dict set edges west 1
    } elseif {abs($pin_right - $right) < 0.1} {
      dict set edges east 1
    } else {
      dict set edges inside 1
    }
  }
  if {[dict size $edges] == 1 && ![dict exists $edges inside]} {
    return [dict keys $edges]
  }
  return ""
}

set rows [lmap row [$block getRows] {box [$row getBBox]}]

proc row_share {strip} {
  lassign $strip left bottom right top
  set covered 0.0
  foreach row $::rows {
    lassign $row row_left row_bottom row_right row_top
    set width [expr {min($right, $row_right) - max($left, $row_left)}]
    set height [expr {min($top, $row_top) - max($bottom, $row_bottom)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  return [expr {$covered / (($right - $left) * ($top - $bottom))}]
}

set edge_failures $failures
set least_share 1.0
foreach inst $macros {
  set name [$inst getName]
  set edge [pin_edge $inst]
  if {$edge eq ""} {
    fail "$name's signal pins are not all on one vertical edge"
    continue
  }
  set edges($inst) $edge
  lassign $boxes($inst) left bottom right top
  if {$edge eq "west"} {
    set strip [list [expr {$left - $channel_width}] $bottom $left $top]
  } else {
    set strip [list $right $bottom [expr {$right + $channel_width}] $top]
  }
  if {[lindex $strip 0] < $x0 - 1e-3 || [lindex $strip 2] > $x1 + 1e-3} {
    fail "$name's pin edge leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $strip $boxes($other)]} {
      fail "$name faces another macro within $channel_width um of its pins"
      break
    }
  }

  # the rows stop a halo short of every macro, so a clear channel holds rows over less than its whole width
  set share [row_share $strip]
  set least_share [expr {min($least_share, $share)}]
  if {$share < 0.5} {
    fail "$name's pin edge faces no rows"
  }
}
if {$failures == $edge_failures} {
  pass [format "%d pin edges face a channel inside the core, rows over %.0f%% of it or more" [array size edges] \
    [expr {100 * $least_share}]]
}

# facing stacks
set pair_failures $failures
foreach inst $macros {
  if {![info exists edges($inst)]} {
    continue
  }
  lassign $boxes($inst) left bottom right top
  set facing ""
  set nearest inf
  foreach other $macros {
    lassign $boxes($other) other_left other_bottom other_right other_top
    if {$other eq $inst || ![info exists edges($other)] || $other_top < $bottom + 1e-3 || $other_bottom > $top - 1e-3} {
      continue
    }
    set gap [expr {$edges($inst) eq "east" ? $other_left - $right : $left - $other_right}]
    if {$gap > -1e-3 && $gap < $nearest} {
      set nearest $gap
      set facing $other
    }
  }
  if {$facing eq "" || $edges($facing) eq $edges($inst)} {
    continue
  }
  set pair [lsort [list [$inst getName] [$facing getName]]]
  if {[info exists paired($pair)]} {
    continue
  }
  set paired($pair) 1
  if {abs($nearest - $channel_width) > 0.1} {
    fail [format "%s and %s face each other across %.2f um, not %s um" {*}$pair $nearest $channel_width]
  }
}
if {$failures == $pair_failures} {
  pass "[array size paired] pairs of macros face each other across $channel_width um channels"
}

# keep-outs; the rules are those of the release check, which stays unchanged for the released layouts
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
    continue
  }
  set cell_box [box [$inst getBBox]]
  foreach macro $macros {
    lassign $boxes($macro) left bottom right top
    set halo [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] \
      [expr {$top + $macro_halo}]]
    if {[overlap $cell_box $halo]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $macro_halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
}

set blockages [lmap blockage [$block getBlockages] {box [$blockage getBBox]}]
foreach west $macros {
  lassign $boxes($west) left bottom right top
  foreach east $macros {
    lassign $boxes($east) east_left east_bottom east_right east_top
    if {abs($east_left - $right) >= 0.06 || $east_bottom >= $top || $bottom >= $east_top} {
      continue
    }
    set seam [list [expr {$right - 0.01}] [expr {max($bottom, $east_bottom) + 0.01}] [expr {$right + 0.01}] \
      [expr {min($top, $east_top) - 0.01}]]
    set covered 0
    foreach blockage $blockages {
      lassign $blockage blockage_left blockage_bottom blockage_right blockage_top
      if {$blockage_left <= [lindex $seam 0] && $blockage_right >= [lindex $seam 2] &&
          $blockage_bottom <= [lindex $seam 1] && $blockage_top >= [lindex $seam 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "[$west getName] and [$east getName] abut without a placement blockage"
    }
  }
}

# pin sides; the rules are those of the release check, which stays unchanged for the released layouts
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  lassign [box [$pin getBBox]] left bottom right top
  if {abs($left - $die_left) < 0.1} {
    set side west
  } elseif {abs($right - $die_right) < 0.1} {
    set side east
  } elseif {abs($bottom - $die_bottom) < 0.1} {
    set side south
  } elseif {abs($top - $die_top) < 0.1} {
    set side north
  } else {
    set side ""
  }
  set wanted [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
  if {$side eq ""} {
    incr misplaced
    fail "$name is on no edge of the die, not on the $wanted edge"
  } elseif {$side ne $wanted} {
    incr misplaced
    fail "$name is on the $side edge, not $wanted"
  }
  if {$name eq "clk"} {
    set offset [expr {($left + $right) / 2 - ($die_left + $die_right) / 2}]
    if {abs($offset) > 5} {
      fail [format "clk is %.1f um off the centre of the south edge" $offset]
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# layers and supply straps; the rules are those of the release check, which stays unchanged for the released layouts
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[string range $high 1 end] > 7} {
    fail "routing range $range reaches above M7"
  }
}
set strap_layers {}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "the database has no $net net"
    continue
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [expr {max([$wire getDX], [$wire getDY]) / double($dbu)}]
      if {$layer in {M1 M2 M5 M8 M9}} {
        dict set strap_layers $layer 1
      } elseif {$length > 2.0} {
        fail [format "a %.1f um supply strap on %s, where only via stacks belong" $length $layer]
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
if {$strap_layers ne {M1 M2 M5 M8 M9}} {
  fail "supply straps on $strap_layers, not on the rails, the joining straps and the M8 and M9 mesh"
} else {
  pass "supply straps on $strap_layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    fail "signal net [$net getName] has special wires"
  }
}

# scan chains and spares; the rules are those of the release check, which stays unchanged for the released layouts
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_root [$input getNet]]
        }
      }
    }
  }
  return ""
}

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
      return [data_source [[$driver findITerm A] getNet]]
    }
    if {[regexp {^SDFH} $master]} {
      return [list flop $driver]
    }
  }
  return {}
}

proc spare_cluster {inst} {
  if {[regexp {^spare_([0-9]+)_[a-z]+[0-9]+$} [$inst getName] -> cluster]} {
    return $cluster
  }
  return ""
}

# first input of a spare that is not on a net driven by a tie-low cell of its own cluster
proc untied_input {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "$pin is unconnected"
    }
    set drivers [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] in {INPUT INOUT} ? "port [$bterm getName]" : [continue]}}]
    set tied 0
    foreach other [$net getITerms] {
      set other_mterm [$other getMTerm]
      if {[$other_mterm getIoType] ni {OUTPUT INOUT} || [$other_mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set driver [$other getInst]
      lappend drivers "[$driver getName]/[$other_mterm getName]"
      if {[regexp "^spare_${cluster}_tie\\d+\$" [$driver getName]] && [string match TIELO* [[$driver getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied || [llength $drivers] != 1} {
      set by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
      return "$pin is on [$net getName], driven by $by, not by a tie-low cell of cluster $cluster alone"
    }
  }
  return ""
}

proc next_element {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [regexp {^SDFH} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
      lappend found $inst
    }
  }
  return $found
}

proc follow_buffers {net} {
  set found [next_element $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set beyond [follow_buffers [[$inst findITerm Y] getNet]]

      # a used spare may tap the scan path, and is on it only where the path goes on through it
      if {[spare_cluster $inst] ne "" && (![spare_used [$inst getName]] || [llength $beyond])} {
        set ::spare_chain($inst) $::tracing_chain
      }
      lappend found {*}$beyond
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# no metal change of the derivative has used a spare yet, so every spare counts as free
set listed [dict create]

# spare cells and their tie cells are counted apart from the scan flops, but for a used spare flip-flop that a
# metal change puts on the scan enable
set scan_flops 0
set spares {}
foreach inst $cells {
  if {[spare_cluster $inst] ne ""} {
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} [$inst getName]]} {
      continue
    }
    if {[scan_use $inst]} {
      set live_flop($inst) 1
      incr scan_flops
      set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      lappend spares $inst
    }
  } elseif {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] is named as a spare but not as spare_<cluster>_<function><n>"
  } elseif {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  }
}

set chain_lengths {}
set register_heads 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || $out eq "NULL"} {
    fail "scan_in\[$index\] or scan_out\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set tracing_chain $index
  set length 0
  set last ""
  set last_domain ""
  set domains {}
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100000} {
    set next [follow_buffers $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain $index forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]

    # a spare on the path is noted and passed over, so the rest of the chain is still traced
    if {[spare_cluster $inst] ne "" && ![info exists live_flop($inst)]} {
      if {[info exists spare_chain($inst)]} {
        fail "chain $index reaches [$inst getName] again"
        break
      }
      set spare_chain($inst) $index
      set net [[$inst findITerm [expr {[regexp {^DLL} [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
      continue
    }
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      set latch_here 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[info exists seen($inst)]} {
      fail "[$inst getName] sits on chain $seen($inst) and chain $index"
      break
    }
    set seen($inst) $index
    if {$last_domain ne "" && $domain($inst) ne $last_domain && ![info exists latch_here]} {
      fail "chain $index changes from $last_domain to $domain($inst) at [$inst getName] without a lockup latch"
    }
    unset -nocomplain latch_here
    if {[lindex $domains end] ne $domain($inst)} {
      lappend domains $domain($inst)
    }
    set last_domain $domain($inst)
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$last eq "" || ![reaches_port $net "scan_out\[$index\]"]} {
    fail "chain $index does not reach scan_out\[$index\]"
  }
  if {$domains eq {reg_clk clk}} {
    incr register_heads
  } elseif {$domains ne {clk}} {
    fail "chain $index runs through the clocks $domains"
  }
  if {$last ne ""} {
    lassign [data_source [[$last findITerm D] getNet]] kind source
    if {$kind eq "port" || ($kind eq "flop" && $domain($source) ne $domain($last))} {
      fail "chain $index ends on [$last getName], the first stage of a synchronizer"
    }
  }
  lappend chain_lengths $length
}

set stitched [array size seen]
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] of $scan_flops scan flops are on no chain"
}
if {[llength $chain_lengths] == 0} {
  fail "no scan chain to trace"
} else {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} {
    fail "chain lengths run from $shortest to $longest"
  } elseif {$stitched == $scan_flops} {
    pass "$stitched scan flops on [llength $chain_lengths] chains of $shortest to $longest"
  }
}
if {$register_heads != 1} {
  fail "$register_heads chains start with the reg_clk flops, not one"
}

# spares off the chains, every input tied
set spare_failures 0
foreach inst $spares {
  if {[info exists spare_chain($inst)]} {
    fail "spare [$inst getName] sits on chain $spare_chain($inst)"
    incr spare_failures
  }
  if {[spare_used [$inst getName]]} {
    continue
  }
  set problem [untied_input $inst [spare_cluster $inst]]
  if {$problem ne ""} {
    fail "spare [$inst getName] is not tied: $problem"
    incr spare_failures
  }
}
set spare_figure ", no spare cells"
if {[llength $spares]} {
  set spare_figure ", [llength $spares] spares off the chains, every input tied"
  if {$spare_failures == 0} {
    pass [string range $spare_figure 2 end]
  }
}

# scan enable fanout
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  fail "scan_en is missing or drives nothing"
} else {
  set fanout [llength [[$scan_enable getNet] getITerms]]
  if {$fanout > 64} {
    fail "scan_en drives $fanout pins without a buffer tree"
  } else {
    pass "scan_en drives $fanout pins at the port"
  }
}

verdict $spare_figure
