source flow/setup.tcl

# a stage after the tree, with extracted parasitics once it is routed
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "clock"}]
read_views
read_db [stage_file $stage odb]
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
if {[file exists [stage_file $stage spef]]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_file $stage spef]
  }
  puts "clock report: $stage, parasitics from [stage_file $stage spef]"
} else {
  estimate_parasitics -placement
  puts "clock report: $stage, parasitics estimated from the placement"
}

# clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro_cell {cell} {
  return [[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]
}

# register clock pins of a clock, without macros and clock gates
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [is_macro_cell $cell]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# registers that feed a macro or take its read data
proc macro_neighbours {macro} {
  set name [$macro getName]
  set pins {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && ![is_macro_cell [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  foreach pin [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[is_macro_cell $cell]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    set time [clock_arrival $pin $corner]
    if {$time ne ""} {
      lappend found $time
    }
  }
  return $found
}

proc spread {times} {
  return [format "min %.1f mean %.1f max %.1f" [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}

# insertion and skew per clock
set means {}
foreach clock {clk reg_clk} {
  set pins [register_clock_pins $clock]
  foreach corner {slow fast} {
    set times [arrivals $pins $corner]
    dict set means $clock $corner [mean $times]
    puts [format "figures: clock %s %s registers %d insertion_ps %s skew_ps %.1f" $clock $corner [llength $times] \
      [spread $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  foreach corner {slow fast} {
    report_clock_skew -clock $clock -corner $corner
    report_clock_skew -clock $clock -corner $corner -hold
  }
}

# register sinks below a clock gate, through buffers
proc gate_sinks {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# gated branches against the mean of the clock
set macro_gate_names [lmap entry [macro_clock_gates] {[lindex $entry 0] getName}]
set branches 0
set worst 0.0
foreach gate [instances_of ICG*] {
  if {[$gate getName] in $macro_gate_names} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {![llength $sinks]} {
    continue
  }
  set line [format "branch %s registers %d" [$gate getName] [llength $sinks]]
  foreach corner {slow fast} {
    set offset [expr {[mean [arrivals $sinks $corner]] - [dict get $means clk $corner]}]
    append line [format " %s %+.1f" $corner $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  puts $line
  incr branches
}
puts [format "figures: clock branches %d worst_offset_ps %.1f" $branches $worst]

# macro clock pins against the registers beside them; a positive advance is a macro clocked earlier
set advances {}
foreach entry [macro_clock_gates] {
  lassign $entry gate macro
  set neighbours [macro_neighbours $macro]
  set pin [get_pins "[$macro getName]/clk"]
  set line [format "macro %s registers %d" [$macro getName] [llength $neighbours]]
  foreach corner {slow fast} {
    set local [mean [arrivals $neighbours $corner]]
    set advance [expr {$local - [clock_arrival $pin $corner]}]
    append line [format " %s %.1f advance %+.1f" $corner [clock_arrival $pin $corner] $advance]
    dict lappend advances $corner $advance
  }
  puts $line
}
foreach corner {slow fast} {
  puts [format "figures: clock macros %s advance_ps %s" $corner [spread [dict get $advances $corner]]]
}

# port registers against the mean
foreach entry [port_registers] {
  lassign $entry inst drives
  dict lappend port_pins [expr {$drives ? "output" : "input"}] [get_pins "[$inst getName]/CLK"]
}
dict for {kind pins} $port_pins {
  foreach corner {slow fast} {
    set offsets [lmap time [arrivals $pins $corner] {expr {$time - [dict get $means clk $corner]}}]
    puts [format "figures: clock %s_registers %s count %d offset_ps %s" $kind $corner [llength $offsets] [spread $offsets]]
  }
}
