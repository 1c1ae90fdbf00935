source flow/settings.tcl

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

proc stage_file {stage suffix} {
  return "$::build/$stage/$::design.$suffix"
}

# views
proc read_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_EXTRA_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(FAST_EXTRA_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# stage databases
proc load_stage {stage} {
  read_views
  read_db [stage_file $stage odb]
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# instances by master name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# cell figures, buffers in, taps and fill out
proc report_cell_figures {} {
  set count 0
  set fast 0
  set area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      set tap_area [expr {$tap_area + $size}]
    } else {
      incr count
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} {
        incr fast
      }
    }
  }
  lassign [core_box] x0 y0 x1 y1
  set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set utilization [expr {100.0 * ($area + $macro_area + $tap_area) / $core_area}]
  puts [format "figures: cells %d slvt_pct %.1f cell_area_um2 %.1f macro_area_um2 %.1f tap_area_um2 %.1f core_area_um2 %.1f utilization_pct %.2f" \
    $count [expr {100.0 * $fast / max(1, $count)}] $area $macro_area $tap_area $core_area $utilization]
  return [dict create cells $count cell_area $area utilization $utilization]
}

proc report_slack_figures {} {
  foreach corner {slow fast} {
    puts [format "figures: %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# middle band from the macros
proc middle_band {} {
  set south_top 0
  set north_bottom 1e9
  foreach inst [instances_of fakeram7_2048x39] {
    set north_bottom [expr {min($north_bottom, [microns [[$inst getBBox] yMin]])}]
  }
  foreach inst [concat [instances_of fakeram7_256x256] [instances_of fakeram_256x64]] {
    set south_top [expr {max($south_top, [microns [[$inst getBBox] yMax]])}]
  }
  return [list $south_top $north_bottom]
}

# pin sides
proc constrain_pins {} {
  lassign [middle_band] low high
  set low [expr {$low + $::macro_halo}]
  set high [expr {$high - $::macro_halo}]
  set west {}
  set east {}
  set south {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    if {[string match in_* $name]} {
      lappend west $name
    } elseif {[string match out_* $name]} {
      lappend east $name
    } else {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $west -region left:$low-$high
  set_io_pin_constraint -pin_names $east -region right:$low-$high
  set_io_pin_constraint -pin_names $south -region bottom:*
}

# clock gates that drive a macro
proc macro_clock_gates {} {
  set gates {}
  foreach inst [instances_of ICG*] {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates [list $inst [$iterm getInst]]
      }
    }
  }
  return $gates
}

# registers on the stream ports' paths, as {instance drives_output} pairs
proc port_registers {} {
  set inputs [get_ports {in_tvalid in_tdata[*] in_tlast in_tuser[*] out_tready}]
  set outputs [get_ports {in_tready out_tvalid out_tdata[*] out_tlast out_tuser[*]}]
  set kinds {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set kinds [get_full_name [get_cells -of_objects $pin]] 0
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set kinds [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set block [ord::get_db_block]
  set found {}
  dict for {name drives} $kinds {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
      lappend found [list $inst $drives]
    }
  }
  return $found
}
