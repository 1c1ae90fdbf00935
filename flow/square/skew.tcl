source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file eco spef]
}
foreach corner {slow fast} {
  puts [format "skew: start %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# every cell and net before the change
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
global_route -start_incremental

# the voxel stage's skid registers, which out_tready enables, are clocked one buffer later than the tree: their
# setup from the port has nothing to spare, and their hold from it keeps about 17 ps at FF. The change comes after
# the repairs, which would otherwise pad the port's cone for the hold that the later clock takes.
set loads {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[string match {u_voxel_out.skid_*} [$inst getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict lappend loads [[$clock getNet] getName] [get_full_name [get_pins "[$inst getName]/CLK"]]
  }
}
dict for {name sinks} $loads {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $skid_clock_buffer -load_pins $sinks -buffer_name skid_clock -net_name skid_clock
  $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match skid_clock* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "skew: [llength [concat {*}[dict values $loads]]] skid registers on [dict size $loads] leaf nets clocked through\
  a buffer"

# an input port whose buffer the repairs took out gets one again, since every port must meet a buffer
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || $net eq "NULL"} {
    continue
  }
  set sinks {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend sinks [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer -load_pins $sinks -buffer_name port_buffer -net_name port_buffer
    lappend restored [$bterm getName]
  }
}
puts "skew: [llength $restored] input ports given their buffer again: [join $restored {, }]"

# scan inputs of the later registers lose hold: each endpoint under the floor gets a buffer at its pin, which is
# taken out again where it costs the pin its setup reserve
set padded 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $skew_hold_floor -group_path_count 200 \
              -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set net [$iterm getNet]
  insert_buffer -buffer_cell $hold_pin_buffer -load_pins [list $name] -buffer_name hold_pin -net_name hold_pin
  if {[get_property $pin slack_max] < $hold_pin_setup_reserve} {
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
    puts [format "skew: %s hold %.1f ps left, a buffer would cost its setup reserve" $name [get_property $path slack]]
    continue
  }
  incr padded
}
puts "skew: $padded endpoints under the hold floor buffered at their pins"

# only the new cells move
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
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

# wires of every net whose pins changed are drawn again
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists pins($name)] || $pins($name) ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "skew: [llength $touched] nets drawn again"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $build/skew/skew_drc.rpt -verbose 0
set count 0
if {[file exists $build/skew/skew_drc.rpt]} {
  set channel [open $build/skew/skew_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "skew: $count router violations"

report_cell_figures
save_stage skew
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [stage_file skew spef]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file skew spef]
}
report_slack_figures
