source flow/settings.tcl
source scripts/spare_list.tcl

set database $::env(CHECK_DB)
set chain_file $::env(CHAIN_FILE)
read_db $database
set block [ord::get_db_block]
set failures 0
set failure_texts {}

proc fail {text} {
  incr ::failures
  lappend ::failure_texts $text
  puts "FAIL: $text"
}

# a spare list marks the spares that a metal change uses, which are live cells
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
set listed [dict create]
if {$spare_list ne "" && [catch {read_spare_list $spare_list} message]} {
  fail $message
} elseif {$spare_list ne ""} {
  set listed $message
}

# cluster of a spare cell, empty for every other instance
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

proc passes_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}

proc inverts {master} {
  return [regexp {^(INV|CKINV)} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# clock port behind a clock pin, through the tree and the clock gates
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set input "NULL"
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[passes_through $master]} {
      set input [$driver findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set ::root_of($net) $root
  return $root
}

# port behind an input pin through buffers and inverters, with the number of inversions
proc input_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [passes_through $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        incr inversions [inverts $master]
      }
    }
    set net $next
  }
  return [list "" $inversions]
}

# scan elements and ports that a net reaches through buffers and inverters, with the inversions on the way
proc scan_sinks {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp $::scan_flop_pattern $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "D" && $master eq $::lockup_master} {
      lappend found [list latch $inst $inversions]
    } elseif {[passes_through $master]} {
      set next [output_net $inst]
      set beyond [expr {$next eq "NULL" ? {} : [scan_sinks $next [expr {$inversions + [inverts $master]}]]}]

      # a used spare may tap the scan path, and is on it only where the path goes on through it
      if {[spare_cluster $inst] ne "" && (![spare_used [$inst getName]] || [llength $beyond])} {
        set ::spare_chain($inst) $::tracing_chain
      }
      lappend found {*}$beyond
    }
  }
  return $found
}

# scan flops and their enables; spare cells and their tie cells stand apart, but for a used spare flip-flop that
# the list puts on the scan enable
set scan_flops {}
set spares {}
set spare_insts {}
set used_spares 0
foreach inst [$block getInsts] {
  if {[spare_cluster $inst] ne ""} {
    lappend spare_insts $inst
    if {[regexp {^spare_[0-9]+_tie[0-9]+$} [$inst getName]]} {
      continue
    }
    incr used_spares [spare_used [$inst getName]]
    if {[scan_use $inst]} {
      set live_flop($inst) 1
      lappend scan_flops $inst
    } else {
      lappend spares $inst
    }
  } elseif {[string match spare_* [$inst getName]]} {
    fail "[$inst getName] is named as a spare but not as spare_<cluster>_<function><n>"
  } elseif {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
foreach inst $scan_flops {
  lassign [input_source [[$inst findITerm SE] getNet]] port inversions
  if {$port ne "scan_en" || $inversions % 2} {
    fail "[$inst getName] takes its scan enable from '$port' with $inversions inversions, not from scan_en"
  }
}

# trace each chain from its scan input
set lines {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output_name "scan_out\[$chain\]"
  if {$input eq "NULL" || [$block findBTerm $output_name] eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in\[$chain\] or no $output_name"
    continue
  }
  set net [$input getNet]
  set tracing_chain $chain
  set inversions 0
  set position 0
  set flops 0
  set domain ""
  set domains {}
  set ending ""
  set chain_lines {}
  while {1} {
    set sinks [scan_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 1] getName]}}]
      if {[llength $sinks] == 0} {
        fail "chain $chain does not reach $output_name: [$net getName] reaches no scan input"
      } else {
        fail "chain $chain forks at [$net getName] into [join $names {, }]"
      }
      break
    }
    lassign [lindex $sinks 0] kind element inversions
    if {$kind eq "port"} {
      if {$element ne $output_name} {
        fail "chain $chain reaches $element, not $output_name"
      } else {
        set ending [expr {$inversions % 2 ? "inverted" : "true"}]
      }
      break
    }
    if {[info exists chain_of($element)]} {
      fail "chain $chain reaches [$element getName] of chain $chain_of($element) again"
      break
    }
    set chain_of($element) $chain

    # a spare on the path is noted and passed over, so the rest of the chain is still traced
    if {[spare_cluster $element] ne "" && ![info exists live_flop($element)]} {
      set spare_chain($element) $chain
      set next [[$element findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
      incr inversions [expr {$kind eq "flop"}]
      if {$next eq "NULL"} {
        fail "chain $chain does not reach $output_name: [$element getName] drives no net"
        break
      }
      set net $next
      continue
    }

    set clock_net [[$element findITerm CLK] getNet]
    set element_domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$element_domain ni {clk reg_clk}} {
      fail "[$element getName] on chain $chain is clocked from '$element_domain', not from clk or reg_clk"
    }
    if {$kind eq "flop"} {
      if {$domain ne "" && $element_domain ne $domain} {
        fail "chain $chain passes from $domain to $element_domain at [$element getName] without a lockup latch"
      }
      incr flops
      incr inversions
      set domain $element_domain
      set next [[$element findITerm QN] getNet]
    } else {
      set domain ""
      set next [[$element findITerm Q] getNet]
    }
    if {[lindex $domains end] ne $element_domain} {
      lappend domains $element_domain
    }
    lappend chain_lines [format "%d %d %s %s %s %s" $chain $position [$element getName] \
      [[$element getMaster] getName] $element_domain [expr {$inversions % 2 ? "inverted" : "true"}]]
    incr position
    if {$next eq "NULL"} {
      fail "chain $chain does not reach $output_name: [$element getName] drives no net"
      break
    }
    set net $next
  }
  lappend lines [format "# chain %d from scan_in\[%d\] to %s, %d flops, %d elements, clocks %s, scan_out %s" \
    $chain $chain $output_name $flops $position [join $domains " then "] [expr {$ending eq "" ? "not reached" : $ending}]]
  lappend lines {*}$chain_lines
  lappend lengths $flops
}

set unstitched [lmap inst $scan_flops {expr {[info exists chain_of($inst)] ? [continue] : [$inst getName]}}]
if {[llength $unstitched]} {
  fail "[llength $unstitched] of [llength $scan_flops] scan flops are on no chain, such as [lindex $unstitched 0]"
}

# spares off the chains, every input of a free one tied and, with a list, its outputs open
if {[dict size $listed]} {
  foreach problem [listed_spare_problems $spare_insts] {
    fail $problem
  }
}
foreach inst $spares {
  if {[info exists spare_chain($inst)]} {
    fail "spare [$inst getName] is on chain $spare_chain($inst)"
  }
  if {[spare_used [$inst getName]]} {
    continue
  }
  set problem [untied_input $inst [spare_cluster $inst]]
  if {$problem ne ""} {
    fail "spare [$inst getName] is not tied: $problem"
  }
  set problem [expr {$spare_list eq "" ? "" : [open_output_problem $inst]}]
  if {$problem ne ""} {
    fail "spare [$inst getName] is not open: $problem"
  }
}

if {$failures} {
  file delete -force $chain_file
  puts "scan chains: FAIL $failures failures, no chain file written: [join [lrange $failure_texts 0 5] {; }]"
  exit 1
}

set file [open $chain_file w]
puts $file "# generated by scripts/write_scan_chains.tcl from $database; do not edit"
puts $file "# columns: chain, position from scan_in (0 first), instance, cell, clock, polarity of the output against scan_in"
puts $file [join $lines \n]
close $file
set spare_figure [expr {[llength $spares] ? ", [llength $spares] spares off the chains, every input tied" : ""}]
if {$spare_list ne ""} {
  set total [expr {[llength $spares] + [array size live_flop]}]
  set spare_figure ", $total spares as listed: $used_spares used, [expr {$total - $used_spares}] free off the chains\
    with every input tied and every output open"
}
puts "scan chains: PASS [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [llength $scan_flops] scan flops$spare_figure, written to $chain_file"
