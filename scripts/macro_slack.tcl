# views at the slow corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_EXTRA_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# a placed design, or a bare netlist without wires
set design_file $::env(TIMING_DESIGN)
if {[string match *.def $design_file]} {
  read_def $design_file
} else {
  read_verilog $design_file
  link_design $::env(TIMING_TOP)
}

set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(TIMING_SDC)

if {[info exists ::env(TIMING_SPEF)] && [file exists $::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  puts "macro_slack: parasitics from $::env(TIMING_SPEF)"
} elseif {[string match *.def $design_file]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "macro_slack: parasitics estimated from the placement"
} else {
  puts "macro_slack: no parasitics"
}

# worst setup path into and out of every macro
proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

set macro_masters [split $::env(MACRO_MASTERS)]
set count 0
set worst_value ""
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set into [worst_slack [find_timing_paths -path_delay max -to $inputs -group_path_count 1]]
  set out_of [worst_slack [find_timing_paths -path_delay max -through $outputs -group_path_count 1]]
  puts "macro_slack: macro $name $master in $into out $out_of"
  incr count
  foreach value [list $into $out_of] pins [list [list -to $inputs] [list -through $outputs]] {
    if {$value ne "none" && ($worst_value eq "" || $value < $worst_value)} {
      set worst_value $value
      set worst_pins $pins
    }
  }
}

# the worst path in full, for the log
if {$worst_value ne ""} {
  report_checks -path_delay max {*}$worst_pins -format full_clock_expanded -fields {fanout cap slew}
}
puts "macro_slack: macros $count time unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
