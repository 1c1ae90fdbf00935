source flow/setup.tcl

# one mode's constraints on a routed stage, with its parasitics
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set ::clock_tree_built 1
read_views
read_db [stage_file $stage odb]

# every exception is recorded as the constraints set it, with its text, its file and its arguments
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_case_analysis}
set ::exceptions {}
foreach command $exception_commands {
  rename ::$command ::recorded_$command
  proc ::$command args [format {
    set text [string trim [regsub -all {(\\\n|\s)+} [dict get [info frame -1] cmd] " "]]
    lappend ::exceptions [list %1$s $text [info script] $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}
read_sdc $::env(REPORT_SDC)
foreach command $exception_commands {
  rename ::$command {}
  rename ::recorded_$command ::$command
}

# the exceptions that this report knows, by their text in the constraints, with their labels and modes
set listed {
  {set_max_delay $core_period_ps -ignore_clock_latency -from $scan_inputs}
    scan_input_bound {func bist layout}
  {set_max_delay $core_period_ps -ignore_clock_latency -to $scan_outputs}
    scan_output_bound {func bist layout}
  {set_max_delay $core_period_ps -ignore_clock_latency -from $reset_inputs -to [all_registers -data_pins]}
    reset_bound {func bist layout}
  {set_false_path -hold -from $reset_inputs}
    reset_hold {func bist layout}
  {set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]}
    core_to_register_bound {func bist layout}
  {set_max_delay $core_period_ps -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]}
    register_to_core_bound {func bist layout}
  {set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]}
    core_to_register_hold {func bist layout}
  {set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]}
    register_to_core_hold {func bist layout}
  {set_false_path -hold -from [get_clocks reg_clk] -to $crossing_core_pins}
    crossing_core_hold {shift}
  {set_false_path -hold -from $reset_inputs -to [get_pins {u_rst_sync.stage1*/D u_reg_rst_sync.stage1*/D}]}
    reset_first_stage_hold {shift}
  {set_case_analysis 0 [get_ports scan_en]}
    scan_off {func bist}
  {set_case_analysis 0 [get_ports test_mode]}
    synchronizers_in_use {func bist}
  {set_case_analysis 1 [get_pins {*.select_q*/QN}]}
    collar_select_functional {func}
  {set_case_analysis 1 [get_ports scan_en]}
    scan_shift {shift}
  {set_case_analysis 1 [get_ports test_mode]}
    synchronizers_bypassed {shift}
}

# an exception that the list does not name, or a listed one that this mode lacks, stops the report before
# any figure, because its figures would leave that exception out
set problems {}
set found {}
foreach exception $::exceptions {
  lassign $exception command text file
  set known 0
  foreach {listed_text label modes} $listed {
    if {$listed_text eq $text} {
      set known 1
      dict set found $text 1
      if {$sdc_mode ni $modes} {
        lappend problems "listed for [join $modes {, }], set in $sdc_mode: $text ($file)"
      }
    }
  }
  if {!$known} {
    lappend problems "not listed: $text ($file)"
  }
}
foreach {listed_text label modes} $listed {
  if {$sdc_mode in $modes && ![dict exists $found $listed_text]} {
    lappend problems "listed for $sdc_mode, not in the constraints: $listed_text"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "exception report: FAIL $problem"
  }
  error "exception report: [llength $problems] exceptions differ from the report's list"
}

source $platform/setRC.tcl
if {![file exists [stage_file $stage spef]]} {
  error "exception report: no parasitics for $stage"
}
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file $stage spef]
}
puts "exception report: mode $sdc_mode on $stage"

# endpoints of the paths that a path specification matches, and their worst slack at each corner
proc covered {label check args} {
  set endpoints {}
  set line "figures: $::sdc_mode $label"
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check -corner $corner {*}$args -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append line [format " %s_ps %s" $corner [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  }
  puts "$line endpoints [dict size $endpoints]"
}

# path options, checks and setup or hold flag of one recorded exception
proc exception_paths {command text arguments} {
  set path {}
  set side {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        lappend path $word [lindex $arguments [incr index]]
      }
      -setup - -hold {
        lappend side $word
      }
      -comment {
        incr index
      }
      -rise - -fall - -ignore_clock_latency - -start - -end - -reset_path {
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "exception report: cannot read $word in $text"
        }
      }
    }
  }
  switch -- $command {
    set_max_delay { set checks max }
    set_min_delay { set checks min }
    default {
      set checks {}
      if {"-setup" in $side || $side eq ""} {
        lappend checks max
      }
      if {"-hold" in $side || ($side eq "" && $command eq "set_false_path")} {
        lappend checks min
      }
    }
  }
  return [list $path $checks $side]
}

proc label_of {text} {
  foreach {listed_text label modes} $::listed {
    if {$listed_text eq $text} {
      return $label
    }
  }
}

# one line for each check of an exception, with the check in the label when there are two
proc cover_exception {label path checks} {
  foreach check $checks {
    set name $label
    if {[llength $checks] > 1} {
      set name [expr {$check eq "max" ? "${label}_setup" : "${label}_hold"}]
    }
    covered $name $check {*}$path
  }
}

# bounds and multicycles, which leave their paths in the reports
set false_paths {}
set case_settings {}
foreach exception $::exceptions {
  lassign $exception command text file arguments
  switch -- $command {
    set_case_analysis - set_disable_timing {
      lappend case_settings $exception
    }
    set_false_path {
      lappend false_paths $exception
    }
    default {
      lassign [exception_paths $command $text $arguments] path checks
      cover_exception [label_of $text] $path $checks
    }
  }
}

# the scan path through the lockup latch, and the hold checks between the clocks that no exception lifts
covered lockup_input_hold min -to [get_pins scan_lockup_*/D]
covered lockup_output_hold min -through [get_pins scan_lockup_*/Q]
if {$sdc_mode eq "shift"} {
  covered register_to_core_checked_hold min -from [get_clocks reg_clk] -to [get_clocks clk]
  covered core_to_register_checked_hold min -from [get_clocks clk] -to [get_clocks reg_clk]
}

# false paths hide what they cover, so all are lifted first and their slack is the hidden one
foreach exception $false_paths {
  lassign $exception command text file arguments
  lassign [exception_paths $command $text $arguments] path checks side
  unset_path_exceptions {*}$side {*}$path
}
foreach exception $false_paths {
  lassign $exception command text file arguments
  lassign [exception_paths $command $text $arguments] path checks
  cover_exception [label_of $text] $path $checks
}

# the mode settings, which hold pins at a value or cut arcs rather than name paths
foreach exception $case_settings {
  lassign $exception command text file arguments
  set objects [lindex $arguments [expr {$command eq "set_case_analysis" ? "end" : 0}]]
  puts [format "exception report: %s %s: %s, %d object%s" $sdc_mode [label_of $text] $text [llength $objects] \
    [expr {[llength $objects] == 1 ? "" : "s"}]]
}
