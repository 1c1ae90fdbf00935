source flow/setup.tcl

load_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# macro gates at their macros' clock pins, sized for the pin and its wire
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
set macro_gates [macro_clock_gates]
foreach entry $macro_gates {
  lassign $entry gate macro
  set pin [[$macro findITerm clk] getBBox]
  $gate swapMaster $gate_master
  $gate setLocation [$pin xMin] [$pin yMin]
  $gate setPlacementStatus PLACED
}

# target latencies at the pins, which the tree builder turns into skew and then removes: the macros a
# little ahead of the registers beside them for the 50 ps hold of their inputs, the registers that drive
# an output ahead of the mean for the output budget, and those that only take an input further ahead.
# The inputs' minimum delay of 0 leaves the hold of these short by the derates on both clock paths, and
# padding the port net instead, which feeds the output registers' load enables too, costs their setup.
foreach entry $macro_gates {
  lassign $entry gate macro
  set_clock_latency [expr {-$macro_clock_advance}] [get_pins "[$macro getName]/clk"]
}
set outputs 0
set inputs 0
foreach entry [port_registers] {
  lassign $entry flop drives
  if {$drives} {
    set_clock_latency [expr {-$output_clock_advance}] [get_pins "[$flop getName]/CLK"]
    incr outputs
  } else {
    set_clock_latency [expr {-$input_clock_advance}] [get_pins "[$flop getName]/CLK"]
    incr inputs
  }
}
puts "clock: [llength $macro_gates] macro gates at their pins, $outputs output and $inputs input registers ahead"

# tree builder; a hook of the tool may replace it
proc build_clock_tree {} {
  clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers
}
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
  source $::env(CLOCK_TREE_HOOK)
}

# the platform prices clock wires at 51 ohm/um, the trunk layer has 19
set_wire_rc -clock -layer $clock_wire_layer
build_clock_tree
global_connect
detailed_placement

proc measure {} {
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

# the tree stays as built: repair would otherwise skew it, and move the macros and output registers off
# their arrivals
set kept 0
foreach port {clk reg_clk} {
  set root [[$block findBTerm $port] getNet]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setDoNotTouch 1
    incr kept
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]])} {
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
}
puts "clock: $kept clock nets kept from repair"

# timing against the built tree, both corners
measure
foreach corner {slow fast} {
  puts [format "clock: before repair %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

measure
report_cell_figures
report_slack_figures
save_stage clock
