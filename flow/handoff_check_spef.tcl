source flow/handoff_common.tcl

set corner $::env(CHECK_CORNER)
read_physical_views
read_corner_libs $corner
read_verilog $::env(CHECK_NETLIST)
link_design $design
puts "handoff: read begin"
read_spef $::env(CHECK_SPEF)
puts "handoff: read end"

# drivers without parasitics pass only where nothing loads their net (an adder's unused carry, say)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  error "no count in report_parasitic_annotation"
}
set loaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$pin eq "" || $net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    puts "FAIL: [get_full_name $net] has loads and no parasitics"
    incr loaded
  }
}
puts "handoff: $corner $unannotated drivers without parasitics, $loaded of them with loads"
if {$loaded == 0} {
  puts "handoff-check: PASS"
}
