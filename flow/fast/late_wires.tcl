source flow/setup.tcl

# The grade's second post-route stage, after the late stage, for the two changes that need wires drawn again; every
# other cell keeps its place and size, and the wires of the nets whose pins change are routed again.
# 1. Scan hand-over: where a scan chain hands over to its lockup latch from the first stage of a synchronizer, that
#    flip-flop changes places in the chain with the flip-flop before it, so that the first stage feeds only scan
#    inputs, which scan enable holds off outside shift, and the next stage of its synchronizer. Release 1.0's stitch
#    script keeps first stages off the end of a chain but not off the end of chain 0's reg_clk segment; mending the
#    stitch before placement gave the repairs and the clock tree another start, so the change is made here: three
#    scan connections change their source. The chain report is traced afresh from the layout.
# 2. Skid clock buffers: release 2.0's skew stage clocks the voxel skid registers one BUFx12f later. Where one of
#    them keeps less hold from out_tready at FF than the late stage's hold aim, its buffer takes the size of the
#    same flavour that leaves the most of the smaller of its registers' setup over the late setup aim and hold
#    over the hold aim. A smaller buffer loads the leaf less and starts earlier, and a clock cell's delay grows
#    less from FF to SS than the gate before D, so it buys hold at about one ps of setup for each, where a slower
#    gate costs three. Sign-off's extraction reads this clock branch about 5 ps later at FF than the flow's.
set ::clock_tree_built 1
load_stage late
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file late spef]
}
foreach corner {slow fast} {
  puts [format "late_wires: start %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

proc passes_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# clock domain of a clock net: its port, through the tree's buffers, inverters and gates
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  set driver [driver_of $net]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        set root [clock_root [$input getNet]]
        break
      }
    }
  }
  set ::root_of($net) $root
  return $root
}
proc domain {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# the source of a data net through buffers and inverters: a port, a scan flip-flop or nothing known
proc data_source {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[passes_through $master]} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
      return [data_source [$input getNet]]
    }
  }
  if {[regexp $::scan_flop_pattern $master]} {
    return [list flop $inst]
  }
  return {}
}
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  lassign [data_source $net] kind source
  return [expr {$kind eq "port" || ($kind eq "flop" && [domain $source] ne [domain $inst])}]
}

# the sinks of a scan net: scan inputs, lockup latches and scan outputs, through buffers and inverters, each with
# its feed (the pin where the connection to it leaves the net) and the inversions on the way
proc scan_sinks {net feed inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $feed $inversions]
    }
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set here [expr {$feed eq "" ? $iterm : $feed}]
    if {$pin eq "SI" && [regexp $::scan_flop_pattern $master]} {
      lappend found [list flop $inst $here $inversions]
    } elseif {$pin eq "D" && $master eq $::lockup_master} {
      lappend found [list latch $inst $here $inversions]
    } elseif {[passes_through $master]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_sinks [$output getNet] $here \
          [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
      }
    }
  }
  return $found
}
proc element_output {inst} {
  return [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_master ? "Q" : "QN"}]] getNet]
}

# each chain as a list of {kind element feed inversions}, ending at its port
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set sinks [scan_sinks $net "" 0]
    if {[llength $sinks] != 1} {
      error "late_wires: chain $chain forks or stops at [$net getName]"
    }
    set sink [lindex $sinks 0]
    lappend elements $sink
    if {[lindex $sink 0] eq "port"} {
      if {[[lindex $sink 1] getName] ne "scan_out\[$chain\]"} {
        error "late_wires: chain $chain reaches [[lindex $sink 1] getName]"
      }
      return $elements
    }
    set net [element_output [lindex $sink 1]]
    if {$net eq "NULL"} {
      error "late_wires: chain $chain stops at [[lindex $sink 1] getName]"
    }
  }
}

# a connection's feed is its pin on the source element's net, or the input of the first buffer or inverter that
# leads to it; it takes the net of another feed to change its source
proc move_feed {feed net} {
  set old [$feed getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $feed disconnect
  $feed connect $net
  $net setDoNotTouch $held
  return $old
}

global_route -start_incremental
set touched {}
set swaps 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements [trace_chain $chain]
  for {set index 1} {$index < [llength $elements] - 1} {incr index} {
    lassign [lindex $elements $index] kind inst
    lassign [lindex $elements [expr {$index + 1}]] next_kind
    if {$kind ne "flop" || $next_kind ne "latch" || ![first_stage $inst]} {
      continue
    }
    if {$index < 2} {
      error "late_wires: chain $chain hands over from [$inst getName], a synchronizer's first stage, at its start"
    }
    set before [lindex $elements [expr {$index - 1}]]
    set source [lindex $elements [expr {$index - 2}]]
    if {[lindex $before 0] ne "flop" || [first_stage [lindex $before 1]] ||
        [domain [lindex $before 1]] ne [domain $inst] || [lindex $source 0] ni {flop latch}} {
      error "late_wires: chain $chain ends its [domain $inst] segment on [$inst getName] with no flip-flop to swap"
    }
    # source -> before -> inst -> latch becomes source -> inst -> before -> latch
    set feed_before [lindex $before 2]
    set feed_inst [lindex $elements $index 2]
    set feed_latch [lindex $elements [expr {$index + 1}] 2]
    set net_source [$feed_before getNet]
    set net_before [$feed_inst getNet]
    set net_inst [$feed_latch getNet]
    move_feed $feed_inst $net_source
    move_feed $feed_before $net_inst
    move_feed $feed_latch $net_before
    lappend touched $net_source $net_before $net_inst
    incr swaps
    puts "late_wires: chain $chain, [$inst getName] before [[lindex $before 1] getName], which now hands over to\
      [[lindex $elements [expr {$index + 1}] 1] getName]"
  }
}
puts "late_wires: $swaps segment ends moved off a synchronizer's first stage"

proc setup_of {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc hold_of {pins corners} {
  set worst 1e9
  foreach pin $pins {
    foreach corner $corners {
      foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
    }
  }
  return $worst
}
set resized 0
foreach inst [$block getInsts] {
  if {![string match skid_clock* [$inst getName]] ||
      ![regexp {^BUF[^_]*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set pins {}
  foreach load [loads_of [$output getNet]] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      set d [[$load getInst] findITerm D]
      if {$d ne "NULL"} {
        lappend pins [get_pins "[[$load getInst] getName]/D"]
      }
    }
  }
  if {![llength $pins] || [hold_of $pins fast] >= $late_hold_aim} {
    continue
  }
  set own [$inst getMaster]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set design_setup [worst_slack -max -corner slow]
  set design_hold [expr {min([worst_slack -min -corner fast], [worst_slack -min -corner slow])}]
  set best [list $own [expr {min([setup_of $pins] - $late_setup_aim, [hold_of $pins {slow fast}] - $late_hold_aim)}]]
  foreach size $skid_clock_sizes {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL" || [$master getWidth] > [$own getWidth]} {
      continue
    }
    $inst swapMaster $master
    set setup [setup_of $pins]
    set hold [hold_of $pins {slow fast}]
    set score [expr {min($setup - $late_setup_aim, $hold - $late_hold_aim)}]
    puts [format "late_wires: %s in %s, setup %.1f ps, hold %.1f ps" [$inst getName] [$master getName] $setup $hold]
    if {$score > [lindex $best 1] && [worst_slack -max -corner slow] >= min($design_setup, $setup) - 0.1 &&
        min([worst_slack -min -corner fast], [worst_slack -min -corner slow]) >= min($design_hold, $hold) - 0.1} {
      set best [list $master $score]
    }
  }
  $inst swapMaster [lindex $best 0]
  $inst setDoNotTouch $touch
  if {[lindex $best 0] ne $own} {
    incr resized
    lappend touched [$output getNet] [[$inst findITerm A] getNet]
    puts "late_wires: [$inst getName] in [[lindex $best 0] getName] from [$own getName]"
  }
}
puts "late_wires: $resized skid clock buffers resized in place"

if {$swaps || $resized} {
  check_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $build/late_wires/late_wires_drc.rpt -verbose 0
} else {
  global_route -end_incremental
}
set count 0
if {[file exists $build/late_wires/late_wires_drc.rpt]} {
  set channel [open $build/late_wires/late_wires_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "late_wires: $count router violations"

# the chain report in the stitch stage's form, traced from the layout, with the inversions to each port
file mkdir $build/late_wires
set report [open $build/late_wires/chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set lines {}
  set flops 0
  set inversions 0
  set seen ""
  set latch ""
  set last ""
  foreach element [trace_chain $chain] {
    lassign $element kind inst feed hops
    incr inversions $hops
    if {$kind in {latch port} && $last ne "" && [first_stage $last]} {
      error "late_wires: chain $chain hands over from a synchronizer's first stage, [$last getName]"
    }
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "latch"} {
      set latch $inst
      continue
    }
    set element_domain [domain $inst]
    if {$latch ne ""} {
      lappend lines "  latch [$latch getName] $seen to $element_domain"
      set latch ""
    } elseif {$seen ne "" && $seen ne $element_domain} {
      error "late_wires: chain $chain changes clock at [$inst getName] without a lockup latch"
    }
    set seen $element_domain
    set last $inst
    incr flops
    incr inversions
    lappend lines "  [expr {$inversions % 2 ? {inverted} : {true}}] $element_domain [$inst getName]"
  }
  puts $report "chain $chain length $flops from scan_in\[$chain\] to scan_out\[$chain\] inversions $inversions"
  puts $report [join $lines \n]
  lappend lengths $flops
}
close $report
puts "late_wires: [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

report_cell_figures
save_stage late_wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file late_wires spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file late_wires spef]
}
report_slack_figures
