source flow/setup.tcl

set ::clock_tree_built 1
load_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_extraction {file} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $::hold_margin} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# timing of the routed design on the route stage's extraction; extracting here would drop the router's
# patches from the database this stage saves
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file route spef]
}
foreach corner {slow fast} {
  puts [format "eco: routed %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

if {[violations]} {
  # what every cell and net looks like before the edits
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # the hold repair leaves a few endpoints inside its margin; each gets a buffer at its pin, which is taken out
  # again where it costs the pin its setup reserve
  for {set round 0} {$round < 3} {incr round} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 200 \
                  -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      set hold [get_property $path slack]
      set iterm [$block findITerm $name]
      set net [$iterm getNet]
      insert_buffer -buffer_cell $hold_pin_buffer -load_pins [list $name] -buffer_name hold_pin -net_name hold_pin
      set setup [get_property $pin slack_max]
      if {$setup < $hold_pin_setup_reserve} {
        set inserted [$iterm getNet]
        foreach driver [$inserted getITerms] {
          if {[$driver isOutputSignal]} {
            set buffer [$driver getInst]
          }
        }
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inserted
        puts [format "eco: %s hold %.1f ps left, a buffer would leave setup %.1f ps" $name $hold $setup]
        continue
      }
      puts [format "eco: %s hold %.1f ps, buffered, setup %.1f ps" $name $hold $setup]
      incr mended
    }
    if {!$mended} {
      break
    }
  }

  # only new and resized cells move
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex $before($name) 2]
    }
  }
  check_placement

  # wires of every net whose pins changed or moved are drawn again
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set redo [expr {![info exists pins($name)] || $pins($name) ne $now}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![info exists before($inst_name)] || [lindex $before($inst_name) 1] ne [[$iterm getInst] getLocation]
          || [lindex $before($inst_name) 0] ne [[[$iterm getInst] getMaster] getName]} {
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
  puts "eco: [llength $changed] cells new or resized, [llength $touched] nets drawn again"
  global_route -end_incremental

  set_thread_count $route_threads
  detailed_route -output_drc $build/eco/eco_drc.rpt -verbose 0
} else {
  puts "eco: nothing to mend"
}

set count 0
if {[file exists $build/eco/eco_drc.rpt]} {
  set channel [open $build/eco/eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $count router violations"

report_cell_figures
save_stage eco
write_verilog [stage_file eco v]

read_extraction [stage_file eco spef]
report_slack_figures
