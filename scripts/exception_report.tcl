source flow/setup.tcl

# one mode's constraints on a routed stage, with its parasitics
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final"}]
set ::clock_tree_built 1
read_views
read_db [stage_file $stage odb]
read_sdc $::env(REPORT_SDC)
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

# bounds, which leave their paths in the reports
if {$sdc_mode ne "shift"} {
  covered scan_input_bound max -from $scan_inputs
  covered scan_output_bound max -to $scan_outputs
  covered reset_bound max -from $reset_inputs -to [all_registers -data_pins]
  covered core_to_register_bound max -from [get_clocks clk] -to [get_clocks reg_clk]
  covered register_to_core_bound max -from [get_clocks reg_clk] -to [get_clocks clk]
}

# the scan path through the lockup latch, and the hold checks between the clocks that no exception lifts
covered lockup_input_hold min -to [get_pins scan_lockup_*/D]
covered lockup_output_hold min -through [get_pins scan_lockup_*/Q]
if {$sdc_mode eq "shift"} {
  covered register_to_core_checked_hold min -from [get_clocks reg_clk] -to [get_clocks clk]
  covered core_to_register_checked_hold min -from [get_clocks clk] -to [get_clocks reg_clk]
}

# false paths hide what they cover, so they are lifted first and their slack is the hidden one
if {$sdc_mode eq "shift"} {
  set first_stages [get_pins {u_rst_sync.stage1*/D u_reg_rst_sync.stage1*/D}]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to $crossing_core_pins
  unset_path_exceptions -hold -from $reset_inputs -to $first_stages
  covered crossing_core_hold min -from [get_clocks reg_clk] -to $crossing_core_pins
  covered reset_first_stage_hold min -from $reset_inputs -to $first_stages
} else {
  unset_path_exceptions -hold -from $reset_inputs
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  covered reset_hold min -from $reset_inputs
  covered core_to_register_hold min -from [get_clocks clk] -to [get_clocks reg_clk]
  covered register_to_core_hold min -from [get_clocks reg_clk] -to [get_clocks clk]
}
