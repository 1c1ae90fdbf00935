source flow/setup.tcl

# The grade's post-route stage after the flavours: registers that take out_tready and miss setup at SS while their
# hold at FF has room are clocked a little later, by a slower threshold flavour of the leaf buffer that drives
# them. A higher threshold slows a cell much more at SS, 0.63 V, than at FF, so the leaf gives setup at SS for
# less hold at FF than a data pad, in steps of a few ps that a whole buffer, as release 2.0's skew stage adds,
# cannot give. The flavours share their footprints, so no wire changes. A leaf takes the flavour that leaves
# the most of the smaller of its registers' setup and of every load's hold, and keeps its own where the hold floor
# or the design's worst setup would suffer.
set ::clock_tree_built 1
load_stage flavours
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file flavours spef]
}
foreach corner {slow fast} {
  puts [format "late: start %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

proc hold_at {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
# the worst setup at SS of the paths that the registers of a leaf launch
proc launch_setup {names} {
  set worst 1e9
  foreach name $names {
    foreach path [find_timing_paths -from [get_cells $name] -path_delay max -corner slow -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc setup_at {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
  return [get_property $path slack]
}

# the hold pads of the repair on out_tready's paths: where a register that the port reaches keeps under the aim at
# SS, each pad on its worst path takes the fastest flavour that leaves every hold in the design the hold floor, or
# no lower than before where it was under the floor
set pads_faster 0
foreach pin [get_fanout -from [get_ports out_tready] -endpoints_only -flat] {
  if {[get_property $pin is_port] || [setup_at $pin] >= $late_clock_aim} {
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 1] 0]
  foreach point [get_property $path points] {
    set out [get_property $point pin]
    if {[get_property $out direction] ne "output" || [get_property $out is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $out]]]
    if {$inst eq "NULL" || ![string match hold* [$inst getName]] ||
        ![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$inst getMaster] getName] -> stem own]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set floor_fast [expr {min($late_clock_hold_floor, [worst_slack -min -corner fast])}]
    set floor_slow [expr {min($late_clock_hold_floor, [worst_slack -min -corner slow])}]
    set chosen $own
    foreach flavour [lrange {R L SL} [expr {[lsearch {R L SL} $own] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_$flavour]
      if {[worst_slack -min -corner fast] < $floor_fast || [worst_slack -min -corner slow] < $floor_slow} {
        break
      }
      set chosen $flavour
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}_$chosen]
    $inst setDoNotTouch $touch
    if {$chosen ne $own} {
      incr pads_faster
      puts [format "late: %s pad %s in %s_%s, setup %.1f ps" [get_full_name $pin] [$inst getName] $stem $chosen \
        [setup_at $pin]]
    }
  }
}
puts "late: $pads_faster hold pads on out_tready's paths in a faster flavour"

# the voxel output paths: where an output keeps under the output aim at SS, each cell after the register on its
# worst path (the output buffer, an inverter, hold pads of the repair) takes the fastest flavour that leaves the
# output its hold floor at SS and FF, so that the output registers can take a later clock
proc port_hold {port} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -to $port -path_delay min -corner $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set faster 0
foreach port [get_ports {out_tvalid out_tdata[*] out_tlast out_tuser[*]}] {
  set path [lindex [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1] 0]
  if {[get_property $path slack] >= $late_output_aim} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] ||
        ![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$inst getMaster] getName] -> stem own]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set design_worst [worst_slack -max -corner slow]
    set chosen $own
    foreach flavour [lrange {R L SL} [expr {[lsearch {R L SL} $own] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_$flavour]
      if {[port_hold $port] < $late_clock_hold_floor || [worst_slack -min -corner fast] < 0
          || [worst_slack -min -corner slow] < 0 || [worst_slack -max -corner slow] < $design_worst - 0.1} {
        break
      }
      set chosen $flavour
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}_$chosen]
    $inst setDoNotTouch $touch
    if {$chosen ne $own} {
      incr faster
      puts [format "late: %s cell %s in %s_%s, setup %.1f ps, hold %.1f ps" [get_full_name $port] [$inst getName] \
        $stem $chosen [get_property [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0] slack] \
        [port_hold $port]]
    }
  }
}
puts "late: $faster cells on the voxel outputs in a faster flavour"

# the registers that out_tready reaches and that capture under the aim, by leaf net
set wanted {}
foreach pin [get_fanout -from [get_ports out_tready] -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set setup [setup_at $pin]
  if {$setup >= $late_clock_aim} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $name]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  dict lappend wanted [[$clock getNet] getName] $name
  puts [format "late: %s setup %.1f ps, hold %.1f ps" $name $setup [hold_at $pin]]
}

# the scan inputs, timed in func against one core period from the mean clock arrival: where one keeps under the
# scan aim at SS, each cell on its worst path takes the fastest flavour that leaves its endpoint the hold floor at
# SS and FF and every hold in the design at least 0 ps. Sign-off's extraction reads these long wires slower than
# the flow's.
set scan_faster 0
foreach port [get_ports {scan_in[*]}] {
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $late_scan_aim} {
    continue
  }
  set endpoint [get_property $path endpoint]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] ||
        ![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$inst getMaster] getName] -> stem own]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set chosen $own
    foreach flavour [lrange {R L SL} [expr {[lsearch {R L SL} $own] + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster ${stem}_$flavour]
      if {[hold_at $endpoint] < $late_clock_hold_floor || [worst_slack -min -corner fast] < 0
          || [worst_slack -min -corner slow] < 0} {
        break
      }
      set chosen $flavour
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}_$chosen]
    $inst setDoNotTouch $touch
    if {$chosen ne $own} {
      incr scan_faster
    }
  }
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1] 0]
  puts [format "late: %s setup %.1f ps, hold at its end %.1f ps" [get_full_name $port] [get_property $path slack] \
    [hold_at [get_property $path endpoint]]]
}
puts "late: $scan_faster cells on the scan inputs' paths in a faster flavour"

set changed 0
dict for {net_name names} $wanted {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$driver getMaster] getName] -> stem own]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getName
  }]
  set design_worst [worst_slack -max -corner slow]
  set launch_before [launch_setup $loads]
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set best [list $own -1e9]
  foreach flavour [concat $own $late_clock_flavours] {
    $driver swapMaster [[ord::get_db] findMaster ${stem}_$flavour]
    set setup 1e9
    foreach name $names {
      set setup [expr {min($setup, [setup_at [get_pins "$name/D"]])}]
    }
    set hold 1e9
    foreach name $loads {
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne ""} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    set worst [worst_slack -max -corner slow]
    set launch [launch_setup $loads]
    puts [format "late: %s %s_%s, setup %.1f ps, hold %.1f ps, launched %.1f ps, design setup %.1f ps" $net_name \
      $stem $flavour $setup $hold $launch $worst]
    set score [expr {min($setup, $hold)}]
    if {$flavour eq $own || ($hold >= $late_clock_hold_floor && $worst >= min($design_worst, $setup) - 0.1
                             && $launch >= min($launch_before, 0.0)
                             && $score > [lindex $best 1])} {
      if {$flavour eq $own} {
        set best [list $own $score]
      } else {
        set best [list $flavour $score]
      }
    }
  }
  $driver swapMaster [[ord::get_db] findMaster ${stem}_[lindex $best 0]]
  $driver setDoNotTouch $touch
  if {[lindex $best 0] ne $own} {
    incr changed
    puts "late: $net_name driven by [$driver getName] in ${stem}_[lindex $best 0]"
  }
}
puts "late: $changed leaf buffers in a slower flavour"

# hold from out_tready: each register under the hold aim at FF or SS takes a slower flavour of the gate that drives
# its D, the first that brings its hold to the aim, where its setup at SS keeps the setup aim. Sign-off's own
# extraction read this hold about 5 ps below the flow's, and the final stage's return to LVT moves it further.
set slower 0
foreach pin [get_fanout -from [get_ports out_tready] -endpoints_only -flat] {
  if {[get_property $pin is_port] || [hold_at $pin] >= $late_hold_aim} {
    continue
  }
  set driver ""
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set driver [$block findInst [get_full_name [get_cells -of_objects $candidate]]]
  }
  if {$driver eq "" || $driver eq "NULL" ||
      ![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} [[$driver getMaster] getName] -> stem own]} {
    continue
  }
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set chosen $own
  set design_worst [worst_slack -max -corner slow]
  foreach flavour [lrange {SL L R} [expr {[lsearch {SL L R} $own] + 1}] end] {
    $driver swapMaster [[ord::get_db] findMaster ${stem}_$flavour]
    if {[get_property $pin slack_max] < $late_setup_aim
        || [worst_slack -max -corner slow] < min($design_worst, $late_setup_aim) - 0.1} {
      break
    }
    set chosen $flavour
    if {[hold_at $pin] >= $late_hold_aim} {
      break
    }
  }
  $driver swapMaster [[ord::get_db] findMaster ${stem}_$chosen]
  $driver setDoNotTouch $touch
  if {$chosen ne $own} {
    incr slower
  }
  puts [format "late: %s hold %.1f ps, setup %.1f ps, %s in %s_%s" [get_full_name $pin] [hold_at $pin] \
    [get_property $pin slack_max] [$driver getName] $stem $chosen]
}
puts "late: $slower gates before out_tready's registers in a slower flavour"

# the final stage returns cells to LVT by the setup at their outputs, and a register's flavour also sets its setup
# and hold times as a capture register (an LVT SDFHx2 takes 4 ps more setup and 2 ps more hold than the SLVT one):
# the registers that out_tready reaches keep the flavour in which this stage judged their window
set held 0
foreach pin [get_fanout -from [get_ports out_tready] -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "late: $held registers that out_tready reaches keep their flavour"

report_cell_figures
save_stage late
# no wire changes, so the extraction of the stage before holds
file copy -force [stage_file flavours spef] [stage_file late spef]
report_slack_figures
