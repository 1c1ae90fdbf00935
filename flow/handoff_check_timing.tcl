source flow/handoff_common.tcl

set side $::env(CHECK_SIDE)

# the functional constraints without driving cells; reference pins go, because the parent sees no register of the
# block, and the flat side drops them too to stay comparable. The abstract's arcs carry no derate, so the parent
# keeps the design-wide ones.
set commands {}
foreach command [sdc_commands $::env(CHECK_SDC)] {
  if {[string match set_driving_cell* $command]} {
    continue
  }
  regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command {} command
  if {$side eq "block" && ![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_case_analysis\s+\S+\s+\[get_ports|set_timing_derate\s+-(early|late)\s+\S+$)} $command]} {
    continue
  }
  lappend commands $command
}
set constraints $::env(CHECK_SLACKS).sdc
write_commands $constraints $commands

if {$side eq "flat"} {
  read_physical_views
  read_corner_libs $::env(CHECK_CORNER)
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
  read_spef $::env(CHECK_SPEF)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(CHECK_LEF)
  puts "handoff: read begin"
  read_liberty $::env(CHECK_LIBERTY)
  puts "handoff: read end"
  read_verilog $::env(CHECK_PARENT)
  link_design ${design}_parent
}
read_sdc $constraints
write_port_slacks $::env(CHECK_SLACKS) interface
report_checks -path_delay min_max -format end
puts "handoff-check: PASS"
