source flow/handoff_common.tcl

read_physical_views
puts "handoff: read begin"
read_verilog $::env(CHECK_NETLIST)
link_design $design
puts "handoff: read end"

set physical_cells [concat $fill_cells $tap_master]
set count 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  incr count
  if {[[$inst getMaster] getName] in $physical_cells} {
    incr physical
  }
}

# the final DEF's components, physical-only ones counted apart
set channel [open $::env(CHECK_DEF)]
set components ""
set def_physical 0
while {[gets $channel line] >= 0} {
  if {$components eq ""} {
    regexp {^COMPONENTS\s+(\d+)} $line -> components
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && $master in $physical_cells} {
    incr def_physical
  }
}
close $channel
if {$components eq ""} {
  error "no COMPONENTS in $::env(CHECK_DEF)"
}

if {$::env(CHECK_PHYSICAL)} {
  set wanted $components
  set wanted_physical $def_physical
} else {
  set wanted [expr {$components - $def_physical}]
  set wanted_physical 0
}
puts "handoff: $::env(CHECK_NETLIST) $count instances, $physical physical-only; the layout $components, $def_physical"
set failures 0
if {$count != $wanted || $physical != $wanted_physical} {
  puts "FAIL: $count instances with $physical physical-only, $wanted with $wanted_physical wanted"
  incr failures
}

# every signal connection of the layout database, and no other
set layout {}
set channel [open $::env(CHECK_CONNECTIONS)]
while {[gets $channel line] >= 0} {
  lassign $line inst pin net
  dict set layout [list $inst $pin] $net
}
close $channel
if {[dict size $layout] == 0} {
  error "no connections in $::env(CHECK_CONNECTIONS)"
}
set differences {}
foreach connection [connections] {
  lassign $connection inst pin net
  set key [list $inst $pin]
  if {![dict exists $layout $key]} {
    lappend differences "$inst/$pin is on $net, unconnected in the layout"
  } elseif {[dict get $layout $key] ne $net} {
    lappend differences "$inst/$pin is on $net, in the layout on [dict get $layout $key]"
  }
  dict unset layout $key
}
dict for {key net} $layout {
  lappend differences "[join $key /] is unconnected, in the layout on $net"
}
foreach difference [lrange $differences 0 9] {
  puts "FAIL: $difference"
}
puts "handoff: [llength $differences] connections differ from the layout"
if {[llength $differences] == 0 && $failures == 0} {
  puts "handoff-check: PASS"
}
