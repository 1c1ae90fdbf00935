source flow/setup.tcl

load_stage power

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# every plain flop becomes its scan twin of the same drive and flavour; SDFH has QN only, like DFFHQN,
# so the functional polarity stays and only the scan path inverts at each flop
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend others "[$inst getName] $master"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $others]} {
  puts "scan: flops without a scan twin: [join [lrange $others 0 9] {, }]"
  error "scan: [llength $others] sequential cells are neither DFFHQN nor clock gates"
}
puts "scan: $swapped flops swapped for scan flops"

global_connect
save_stage scan_swap
