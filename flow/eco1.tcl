source flow/setup.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO1_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO1_CONES)
set block [ord::get_db_block]
set out $::env(ECO1_OUT)
file mkdir $out

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the tree's nets are marked do-not-touch, which also bars new sinks
proc attach {term net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
}
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $held
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the start, cell by cell and net by net
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set fill_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict set fill_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

# cone inputs: a released register's or instantiated cell's output, or a port behind its input buffer
foreach entry $eco_boundary {
  lassign $entry name kind source pin
  if {$kind eq "cell"} {
    set inst [find_inst $source]
    if {$inst eq "NULL"} {
      error "eco: cell $source is not in the layout"
    }
    set net_of($name) [output_net $inst $pin]
  } else {
    set port_net [[$block findBTerm $source] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "eco: port $source does not enter through one buffer"
    }
    set net_of($name) [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

proc eco_net {name} {
  if {![info exists ::net_of($name)]} {
    set ::net_of($name) [odb::dbNet_create $::block $name]
  }
  return $::net_of($name)
}

# copied gates
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    attach [$inst findITerm $pin] [eco_net $net]
  }
  lappend added $inst
}

# the copied gates come from a synthesis that met a longer period than the layout reaches, so they take the
# fastest flavour of their footprint from the start
set fastest 0
foreach inst $added {
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr fastest
    }
  }
}
puts "eco: $fastest copied gates in the fastest flavour"

# new registers as scan flops; their clock, enable and scan input follow once they are placed
set scan_enable_net [$block findNet scan_en]
set new_flops {}
foreach entry $eco_new_registers {
  lassign $entry name master_name data output clock
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  # bus brackets escaped, as in the released register names
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] \
    [string map {[ \\[ ] \\]} $name]]
  attach [$inst findITerm D] [eco_net $data]
  attach [$inst findITerm QN] [eco_net $output]
  set domain_of_new($inst) $clock
  lappend new_flops $inst
  lappend added $inst
}

# changed registers take the new logic; what fed them before is swept below
set old_data {}
foreach entry $eco_changed_registers {
  lassign $entry name data
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the layout"
  }
  set iterm [$inst findITerm D]
  lappend old_data [$iterm getNet]
  detach $iterm
  attach $iterm [eco_net $data]
}

# dead logic
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  set count 0
  foreach driver $drivers {
    if {[llength [lmap iterm [$driver getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? 1 : [continue]}
    }]]} {
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    lappend ::removed [$driver getName]
    odb::dbInst_destroy $driver
    incr count
    foreach input [lsort -unique $inputs] {
      incr count [remove_unread $input]
    }
  }
  return $count
}
set removed {}
foreach net $old_data {
  remove_unread $net
}
puts "eco: [llength $added] cells added, [llength $removed] dead gates removed"

# first places: each new cell at the mean of the cells it shares nets with, the released cells held
set fixed_centres {}
foreach inst $added {
  set is_new([$inst getName]) 1
}
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[info exists ::is_new([$inst getName])]} {
      lappend points $::position([$inst getName])
    } elseif {[$iterm isOutputSignal] || [llength [$net getITerms]] <= 8} {
      lappend points [centre $inst]
    }
  }
  return $points
}
set anchor_points {}
foreach inst [$block getInsts] {
  if {[string match u_mbist.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend anchor_points [centre $inst]
  }
}
set anchor [list [expr {[tcl::mathop::+ {*}[lmap p $anchor_points {lindex $p 0}]] / [llength $anchor_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $anchor_points {lindex $p 1}]] / [llength $anchor_points]}]]
foreach inst $added {
  set position([$inst getName]) $anchor
}
# the logic band between the macro rows has the room; the channels between macros have little
lassign [middle_band] band_low band_high
set band_low [dbu [expr {$band_low + 2.0}]]
set band_high [dbu [expr {$band_high - 2.0}]]
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach point [net_points $net $inst] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs]} {
      set position([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {min($band_high, max($band_low, [tcl::mathop::+ {*}$ys] / [llength $ys]))}]]
    }
  }
}
foreach inst $added {
  lassign $position([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# only the new cells move
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement

# clock, enable: the leaf and the enable net of the nearest released flop of the same ungated clock, a few new
# sinks on each
set eco_leaf_sinks 3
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$driver findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set ::root_of($net) $root
  return $root
}

# a leaf behind a clock gate would make the new flip-flop's clock an enable that the RTL does not have
proc gated {net} {
  if {[info exists ::gated_of($net)]} {
    return $::gated_of($net)
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [[$driver findITerm A] getNet] ne "NULL"} {
      set result [gated [[$driver findITerm A] getNet]]
    }
  }
  set ::gated_of($net) $result
  return $result
}

set released_flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]] && ![info exists is_new([$inst getName])]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set domain_of($inst) [clock_root $clock_net]
    if {![gated $clock_net]} {
      lappend released_flops [concat [list $inst] [centre $inst]]
    }
  }
}
foreach inst $new_flops {
  lassign [centre $inst] x y
  set nearest [lsort -real -index 0 [lmap entry $released_flops {
    expr {$domain_of([lindex $entry 0]) eq $domain_of_new($inst) ? [list [expr {hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y)}] [lindex $entry 0]] : [continue]}
  }]]
  set leaf ""
  set enable ""
  foreach candidate $nearest {
    set flop [lindex $candidate 1]
    set net [[$flop findITerm CLK] getNet]
    if {$leaf eq "" && [incr new_sinks([$net getName])] <= $eco_leaf_sinks} {
      set leaf $net
    }
    set net [[$flop findITerm SE] getNet]
    if {$enable eq "" && [incr new_enables([$net getName])] <= $eco_leaf_sinks} {
      set enable $net
    }
    if {$leaf ne "" && $enable ne ""} {
      break
    }
  }
  attach [$inst findITerm CLK] $leaf
  attach [$inst findITerm SE] $enable
  set domain_of($inst) $domain_of_new($inst)
  lappend leaves $leaf
}
puts "eco: new flops on [llength [lsort -unique $leaves]] clock leaves"

# chains as they stand, from each scan input through buffers and inverters
proc passes_through {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master]
}
proc first_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm]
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
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && $master eq $::lockup_master} {
      lappend found [list latch $inst]
    } elseif {[passes_through $master]} {
      set next [first_output $inst]
      if {$next ne "NULL"} {
        foreach sink [scan_sinks $next] {
          lappend found $sink
        }
      }
    }
  }
  return $found
}
proc element_output {inst} {
  return [output_net $inst [expr {[[$inst getMaster] getName] eq $::lockup_master ? "Q" : "QN"}]]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "eco: chain $chain forks or stops at [$net getName]"
    }
    lassign [lindex $sinks 0] kind element
    if {$kind eq "port"} {
      break
    }
    set original_previous($element) [lindex $elements end]
    lappend elements $element
    set net [element_output $element]
  }
  set chains($chain) $elements
  set original_last($chain) [lindex $elements end]
}

# the scan output path from a chain's last element: the input of the first cell that serves only the port, or
# the port itself; repair buffers next to the flop may also drive functional loads, and those stay
proc output_feed {chain} {
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set feed $port
  set net [$port getNet]
  set last_net [element_output [lindex $::chains($chain) end]]
  while {$net ne $last_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![passes_through [[$driver getMaster] getName]]} {
      error "eco: scan_out\[$chain\] is not reached from [[lindex $::chains($chain) end] getName] through buffers"
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads + [llength [$net getBTerms]] > 1} {
      break
    }
    set feed [$driver findITerm A]
    set net [$feed getNet]
  }
  if {$net ne $last_net && $feed eq $port} {
    error "eco: scan_out\[$chain\] shares its net with other loads"
  }
  return $feed
}

proc flop_count {elements} {
  return [llength [lmap element $elements {expr {[[$element getMaster] getName] eq $::lockup_master ? [continue] : 1}}]]
}

# synchronizer first stages may not end a chain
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
    if {[passes_through $master]} {
      set input [$driver findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [data_source [$input getNet]]
      }
    }
    if {[regexp $::scan_flop_pattern $master]} {
      return [list flop $driver]
    }
  }
  return {}
}
proc first_stage {inst} {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  return [expr {$kind eq "port" || ($kind eq "flop" && $::domain_of($source) ne $::domain_of($inst))}]
}

proc scan_input {element} {
  return [$element findITerm [expr {[[$element getMaster] getName] eq $::lockup_master ? "D" : "SI"}]]
}

# balanced lengths: the reg_clk flops go to the head of chain 0, which gives up the end of its clk tail;
# that tail and the new clk flops extend the other chains at their ends
set register_new [lmap inst $new_flops {expr {$domain_of($inst) eq "reg_clk" ? $inst : [continue]}}]
set core_new [lmap inst $new_flops {expr {$domain_of($inst) eq "clk" ? $inst : [continue]}}]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  incr total [flop_count $chains($chain)]
  set feed($chain) [output_feed $chain]
}
incr total [llength $new_flops]
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set target(0) [expr {$base + ($longer > 0)}]
set spare [expr {$longer - ($longer > 0)}]
for {set chain [expr {$scan_chains - 1}]} {$chain > 0} {incr chain -1} {
  set target($chain) [expr {$base + ($spare > 0 ? 1 : 0)}]
  if {$target($chain) > $base} {
    incr spare -1
  }
}
if {$spare} {
  error "eco: chain lengths do not balance"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_entry($chain) [[scan_input [lindex $chains($chain) 0]] getNet]
}
set head [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}
}}} $register_new]
set elements [concat $head $chains(0)]
set keep [expr {[llength $elements] - ([flop_count $elements] - $target(0))}]
set pool [concat [lrange $elements $keep end] $core_new]
set chains(0) [lrange $elements 0 [expr {$keep - 1}]]
if {[[[lindex $chains(0) end] getMaster] getName] eq $lockup_master} {
  error "eco: chain 0 would end on its lockup latch"
}

# each chain's end takes the nearest pool flops, the nearest chains first
set order {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  lassign [centre [lindex $chains($chain) end]] x y
  set distance 1e12
  foreach inst $pool {
    lassign [centre $inst] px py
    set distance [expr {min($distance, hypot($px - $x, $py - $y))}]
  }
  lappend order [list $distance $chain]
}
foreach entry [lsort -real -index 0 $order] {
  set chain [lindex $entry 1]
  set need [expr {$target($chain) - [flop_count $chains($chain)]}]
  for {set count 0} {$count < $need} {incr count} {
    lassign [centre [lindex $chains($chain) end]] x y
    set best ""
    foreach inst $pool {
      lassign [centre $inst] px py
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend chains($chain) $best
    set pool [lsearch -all -inline -not -exact $pool $best]
  }
}
if {[llength $pool]} {
  error "eco: [llength $pool] flops left over"
}

# no chain ends on a first stage: swap the end with the nearest earlier flop of its clock
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set elements $chains($chain)
  set swap_at [expr {[llength $elements] - 1}]
  while {[first_stage [lindex $elements end]] && $swap_at > 0} {
    incr swap_at -1
    set candidate [lindex $elements $swap_at]
    if {[[$candidate getMaster] getName] eq $lockup_master ||
        $domain_of($candidate) ne $domain_of([lindex $elements end]) || [first_stage $candidate]} {
      continue
    }
    set last [lindex $elements end]
    set elements [lreplace [lreplace $elements end end $candidate] $swap_at $swap_at $last]
  }
  set chains($chain) $elements
}

# a new scan hop from a released flop starts at a buffer beside it, so that the hop's wire does not load the
# flop's functional net
set scan_buffer [[ord::get_db] findMaster $hold_pin_buffer]
set tapped 0
proc scan_tap {element} {
  if {[info exists ::is_new([$element getName])]} {
    return [element_output $element]
  }
  if {![info exists ::tap_of($element)]} {
    set buffer [odb::dbInst_create $::block $::scan_buffer "eco1_scan_tap_$::tapped"]
    set net [odb::dbNet_create $::block "eco1_scan_tap_net_$::tapped"]
    incr ::tapped
    attach [$buffer findITerm A] [element_output $element]
    attach [$buffer findITerm Y] $net
    $buffer setLocation {*}[$element getLocation]
    $buffer setPlacementStatus PLACED
    set ::is_new([$buffer getName]) 1
    lappend ::added $buffer
    set ::tap_of($element) $net
  }
  return $::tap_of($element)
}

# wiring: each element's scan input from its predecessor, each scan output from the last element
set rewired 0
set loose {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous_element ""
  foreach element $chains($chain) {
    set iterm [scan_input $element]
    if {![info exists original_previous($element)] || $original_previous($element) ne $previous_element} {
      if {[$iterm getNet] ne "NULL"} {
        lappend loose [$iterm getNet]
        detach $iterm
      }
      attach $iterm [expr {$previous_element eq "" ? $chain_entry($chain) : [scan_tap $previous_element]}]
      incr rewired
    }
    set previous_element $element
  }
  set sink $feed($chain)
  if {$original_last($chain) ne $previous_element} {
    lappend loose [$sink getNet]
    detach $sink
    attach $sink [scan_tap $previous_element]
    incr rewired
  }
}
puts "eco: $tapped scan hops start at a buffer beside a released flop"
set loose_names [lsort -unique [lmap net $loose {$net getName}]]
foreach name $loose_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
puts "eco: $rewired scan connections moved, [llength $removed] cells removed in all"

# chain report in the stitch stage's form, traced again with every inversion on the way
proc trace_chain {chain channel} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set lines {}
  set flops 0
  set domain ""
  while {1} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found {*}[trace_sink $iterm $inversions]
      }
    }
    if {[llength $found] != 1} {
      error "eco: chain $chain forks or stops at [$net getName]"
    }
    lassign [lindex $found 0] kind element inversions
    if {$kind eq "port"} {
      if {[$element getName] ne "scan_out\[$chain\]"} {
        error "eco: chain $chain reaches [$element getName]"
      }
      break
    }
    set element_domain $::domain_of($element)
    if {[[$element getMaster] getName] eq $::lockup_master} {
      lappend lines "  latch [$element getName] $domain to clk"
      set domain ""
      set net [[$element findITerm Q] getNet]
      continue
    }
    if {$domain ne "" && $domain ne $element_domain} {
      error "eco: chain $chain changes clock at [$element getName] without a lockup latch"
    }
    set domain $element_domain
    incr inversions
    incr flops
    lappend lines "  [expr {$inversions % 2 ? {inverted} : {true}}] $element_domain [$element getName]"
    set net [[$element findITerm QN] getNet]
  }
  puts $channel "chain $chain length $flops from scan_in\[$chain\] to scan_out\[$chain\] inversions $inversions"
  puts $channel [join $lines \n]
  return $flops
}
proc trace_sink {iterm inversions} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [regexp $::scan_flop_pattern $master]} {
    return [list [list flop $inst $inversions]]
  }
  if {$pin eq "D" && $master eq $::lockup_master} {
    return [list [list latch $inst $inversions]]
  }
  if {![passes_through $master]} {
    return {}
  }
  set next [first_output $inst]
  set step [regexp {^(INV|CKINV)} $master]
  set found {}
  foreach bterm [$next getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm [expr {$inversions + $step}]]
    }
  }
  foreach other [$next getITerms] {
    if {[$other isInputSignal]} {
      lappend found {*}[trace_sink $other [expr {$inversions + $step}]]
    }
  }
  return $found
}
set lockup_inst [$block findInst scan_lockup_0]
if {$lockup_inst ne "NULL"} {
  set domain_of($lockup_inst) ""
}
set channel [open $out/chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [trace_chain $chain $channel]
}
close $channel
puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco: chain lengths differ by more than one flop"
}

# repair of the new logic alone: released cells keep their size and place, and released nets whose pins
# did not change keep their buffers
set held_nets {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || ![info exists pins_before($name)]} {
    continue
  }
  if {$pins_before($name) eq [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco: before repair %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
# setup repair is left out: on estimated wires the released paths read up to 70 ps worse than extracted, and the
# repair is then taken back for the hold it would cost them. Short scan hops between new flops on different leaves
# miss hold, and get buffers.
proc mend_hold_pins {} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::hold_margin -group_path_count 200 \
                -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $::hold_pin_buffer -load_pins [list $name] -buffer_name eco1_hold -net_name eco1_hold_net
    $inst setDoNotTouch $held
    incr mended
  }
  puts "eco: $mended hold pins buffered"
}
repair_design
repair_timing -hold -hold_margin $hold_margin
mend_hold_pins
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    $inst setDoNotTouch 0
  } elseif {![info exists is_new([$inst getName])]} {
    set is_new([$inst getName]) 1
    lappend added $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement

# wires of every net whose pins changed, or whose cells are new or moved, are drawn again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne $now}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![info exists before($inst_name)] || [lindex $before($inst_name) 1] ne [[$iterm getInst] getLocation]} {
      set redo 1
    }
  }
  if {$redo} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $out/route_drc.rpt -verbose 0
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: [llength $touched] nets drawn again, $violations router violations"

# the flop figures: cells added, moved and removed against the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {[lindex $before($name) 1] ne [$inst getLocation]} {
      incr moved
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set new_count 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    incr new_count
  }
}
puts "eco: cells added $new_count removed [llength $removed] moved $moved resized $resized, nets drawn again [llength $touched]"

# fill as the final stage does
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $out/final_drc.rpt
set channel [open $out/final_drc.rpt]
puts "eco: [regexp -all -line {^\s*violation type:} [read $channel]] router violations with the fill"
close $channel

# the frozen checks' exceptions, written for the sign-off configuration: gates removed and the new sinks of the
# clock trees; the placement check leaves fill out
set fill_gone {}
dict for {name entry} $fill_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $entry 0] || [$inst getLocation] ne [lindex $entry 1]} {
    lappend fill_gone $name
  }
}
proc toml_names {channel names} {
  foreach name [lsort $names] {
    puts $channel "  \"[string map {\\ \\\\ \" \\\"} $name]\","
  }
}
set channel [open $out/frozen.toml w]
puts $channel "# generated by flow/eco1.tcl from the ECO stage; signoff/iwate_bf_eco1.frozen.toml is a copy"
puts $channel {[frozen]}
puts $channel {start = "$layout/final/iwate_bf.def"}
puts $channel {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]}
puts $channel "reason = \"release 1.1 is a functional change on the final layout of release 1.0: the listed gates are\
  the dead logic of the changed read-data registers, and the listed flip-flops are the new registers on existing\
  clock leaves\""
puts $channel "except = \["
puts $channel "  # [llength $removed] gates left dead by the change"
toml_names $channel $removed
puts $channel "  # [llength $new_flops] new flip-flops on existing clock leaves"
toml_names $channel [lmap inst $new_flops {$inst getName}]
puts $channel "\]"
close $channel
puts "eco: frozen exceptions [llength $removed] gates and [llength $new_flops] flip-flops, [llength $fill_gone] fill cells\
  gave way"

report_cell_figures
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design.spef
}
report_slack_figures
