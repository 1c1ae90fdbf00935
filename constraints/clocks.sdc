# the core period in ps: 680 for releases 1.0 to 2.0; a design of another period sets core_period_ps in its own
# period file ahead of the mode file, and every bound that stands for one core period takes it
if {![info exists core_period_ps]} {
  set core_period_ps 680
}

# periods
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set reg_clk_period 10000
} else {
  set clk_period $core_period_ps
  set reg_clk_period 5000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
