source flow/settings.tcl
source scripts/spare_list.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/detail_place/iwate_bf.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# a spare list marks the spares that a metal change uses, which are live cells
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set listed [dict create]
if {$spare_list ne "" && [catch {read_spare_list $spare_list} message]} {
  fail $message
} elseif {$spare_list ne ""} {
  set listed $message
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] x0 y0 x1 y1

# outline and utilization
set macros {}
set cells {}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    lappend cells $inst
  }
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100 * $used / (($x1 - $x0) * ($y1 - $y0))}]
if {abs(($x1 - $x0) - $core_width) > 1e-3 || abs(($y1 - $y0) - $core_height) > 1e-3} {
  fail [format "core %.2f x %.2f um, not the frozen %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_width $core_height]
} else {
  pass [format "core %.2f x %.2f um as frozen" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
set property [odb::dbDoubleProperty_find $block start_utilization]
lassign $start_utilization_range low high
if {$property eq "NULL"} {
  fail "the database holds no starting utilization"
} elseif {[$property getValue] < $low || [$property getValue] > $high} {
  fail [format "starting utilization %.2f%% outside %.0f%% to %.0f%%" [$property getValue] $low $high]
} else {
  pass [format "starting utilization %.2f%%, placed %.1f%%" [$property getValue] $utilization]
}

# macros facing channels
if {[llength $macros] != 40} {
  fail "[llength $macros] macros, not 40"
}
set boxes {}
foreach inst $macros {
  lappend boxes [list $inst [box_of $inst]]
}
set facing 0
foreach entry $boxes {
  lassign $entry inst box
  lassign $box left bottom right top
  set name [$inst getName]
  if {$left < $x0 - 1e-3 || $right > $x1 + 1e-3 || $bottom < $y0 - 1e-3 || $top > $y1 + 1e-3} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "$name stands $orient"
    continue
  }

  # pin edge
  if {$orient eq "R0"} {
    set lane [list [expr {$left - $channel_width + 1e-3}] [expr {$bottom + 1e-3}] [expr {$left - 1e-3}] [expr {$top - 1e-3}]]
  } else {
    set lane [list [expr {$right + 1e-3}] [expr {$bottom + 1e-3}] [expr {$right + $channel_width - 1e-3}] [expr {$top - 1e-3}]]
  }
  set blocked 0
  foreach other $boxes {
    if {[lindex $other 0] ne $inst && [overlap $lane [lindex $other 1]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail "$name faces another macro within $channel_width um of its pins"
  } else {
    incr facing
  }
}
pass "$facing macros face a channel or the open core"

# north strip pairs
foreach kind {echo ref} {
  set strips [lsort -index 1 -real [lmap entry $boxes {
    expr {[string match "*u_${kind}_store*" [[lindex $entry 0] getName]] ? [list [lindex $entry 0] [lindex $entry 1 0]] : [continue]}
  }]]
  foreach {west east} $strips {
    if {$west eq "" || $east eq ""} {
      continue
    }
    set gap [expr {[lindex [box_of [lindex $east 0]] 0] - [lindex [box_of [lindex $west 0]] 2]}]
    if {abs($gap - $channel_width) > 0.1 || [[lindex $west 0] getOrient] ne "MY" || [[lindex $east 0] getOrient] ne "R0"} {
      fail "$kind pair [[lindex $west 0] getName] and [[lindex $east 0] getName] do not face an $channel_width um channel"
    }
  }
}

# keep-outs
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    fail "[$inst getName] is not placed"
    continue
  }
  set box [box_of $inst]
  foreach entry $boxes {
    lassign [lindex $entry 1] left bottom right top
    set halo [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
    if {[overlap $box $halo]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $macro_halo um of [[lindex $entry 0] getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
}
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
foreach entry $boxes {
  lassign [lindex $entry 1] left bottom right top
  foreach other $boxes {
    lassign [lindex $other 1] other_left other_bottom other_right other_top
    if {abs($other_left - $right) < 0.06 && $other_bottom < $top && $bottom < $other_top} {
      set seam [list [expr {$right - 0.01}] [expr {max($bottom, $other_bottom) + 0.01}] [expr {$right + 0.01}] [expr {min($top, $other_top) - 0.01}]]
      set covered 0
      foreach blockage $blockages {
        lassign $blockage bl bb br bt
        if {$bl <= [lindex $seam 0] && $br >= [lindex $seam 2] && $bb <= [lindex $seam 1] && $bt >= [lindex $seam 3]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "[[lindex $entry 0] getName] and [[lindex $other 0] getName] abut without a placement blockage"
      }
    }
  }
}

# pin sides
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  lassign [box_of $pin] left bottom right top
  if {abs($left - [lindex $die_box 0]) < 0.1} {
    set side west
  } elseif {abs($right - [lindex $die_box 2]) < 0.1} {
    set side east
  } elseif {abs($bottom - [lindex $die_box 1]) < 0.1} {
    set side south
  } else {
    set side north
  }
  set wanted [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
  if {$side ne $wanted} {
    incr misplaced
    fail "$name is on the $side edge, not $wanted"
  }
  if {$name eq "clk"} {
    set centre [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2}]
    if {abs(($left + $right) / 2 - $centre) > 5} {
      fail "clk is [format %.1f [expr {($left + $right) / 2 - $centre}]] um off the centre of the south edge"
    }
  }
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# layers
proc layer_number {name} {
  return [string range $name 1 end]
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_number $high] > 7} {
    fail "routing range $range reaches above M7"
  }
}
set strap_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [um [expr {max([$wire getDX], [$wire getDY])}]]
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
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wires"
  }
}

# scan chains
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

# spare cells and their tie cells are counted apart from the scan flops, but for a used spare flip-flop that the
# list puts on the scan enable
set scan_flops 0
set spares {}
set spare_insts {}
set used_spares 0
foreach inst $cells {
  if {[spare_cluster $inst] ne ""} {
    lappend spare_insts $inst
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} [$inst getName]]} {
      continue
    }
    incr used_spares [spare_used [$inst getName]]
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
if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  fail "chain lengths run from [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths]"
}
if {$register_heads != 1} {
  fail "$register_heads chains start with the reg_clk flops, not one"
}
if {$failures == 0 || $stitched == $scan_flops} {
  pass "$stitched scan flops on [llength $chain_lengths] chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths]"
}

# spares off the chains, every input of a free one tied and, with a list, its outputs open
set spare_failures 0
if {[dict size $listed]} {
  foreach problem [listed_spare_problems $spare_insts] {
    fail $problem
    incr spare_failures
  }
}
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
  set problem [expr {$spare_list eq "" ? "" : [open_output_problem $inst]}]
  if {$problem ne ""} {
    fail "spare [$inst getName] is not open: $problem"
    incr spare_failures
  }
}
set spare_figure [expr {[llength $spares] ? ", [llength $spares] spares off the chains, every input tied" : ""}]
if {$spare_list ne ""} {
  set total [expr {[llength $spares] + [array size live_flop]}]
  set spare_figure ", $total spares as listed: $used_spares used, [expr {$total - $used_spares}] free off the chains\
    with every input tied and every output open"
}
if {[llength $spares] && $spare_failures == 0} {
  pass [string range $spare_figure 2 end]
}

# scan_en tree
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$fanout > 64} {
  fail "scan_en drives $fanout pins without a buffer tree"
} else {
  pass "scan_en drives $fanout pins at the port"
}

if {$failures} {
  puts "check-floorplan: FAIL $failures failures in $database: [join [lrange $failure_texts 0 5] {; }]"
  exit 1
}
puts "check-floorplan: PASS 0 failures in $database$spare_figure"
