source flow/setup.tcl
source flow/eco3_wires.tcl

# release 1.3, last session: the mapped layout takes the changed nets' wires from the scratch route, is compared
# with its base, and writes its views
set ::clock_tree_built 1
read_views
read_db $::env(ECO3_MAPPED)/$::env(DESIGN).odb
read_constraints
set block [ord::get_db_block]
set out $::env(ECO3_OUT)
file mkdir $out
source $::env(ECO3_WIRES)
set spare_reach 40.0

# changed nets wired as routed in the scratch session, with the rule that their wires keep
create_ndr -name eco3_spacing -spacing *2
set kinds {}
foreach name [lsort [array names routed]] {
  lassign $routed($name) kind steps
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco3: no net $name for its wires"
  }
  if {$kind ne "tie"} {
    assign_ndr -ndr eco3_spacing -net $name
  }
  wire_write $net $steps
  set copy [wire_shapes [wire_steps $net]]
  set routed_shapes [wire_shapes $steps]
  if {$copy ne $routed_shapes} {
    set index 0
    while {[lindex $copy $index] eq [lindex $routed_shapes $index]} {
      incr index
    }
    error "eco3: the wires of $name differ from the scratch route at step $index:\
      [lindex $copy $index] against [lindex $routed_shapes $index]"
  }
  dict set kinds $name $kind
}
set channel [open $::env(ECO3_MAPPED)/nets.txt]
set listed [lmap line [split [read $channel] \n] {expr {$line eq "" || [string index $line 0] eq "#" ? [continue] : [lindex $line 0]}}]
close $channel
if {[lsort $listed] ne [lsort [dict keys $kinds]]} {
  error "eco3: the scratch route wired [dict size $kinds] nets, the change has [llength $listed]"
}
foreach kind {new tapped rewired tie} {
  set names [lmap {name k} $kinds {expr {$k eq $kind ? $name : [continue]}}]
  puts "eco3: $kind nets wired again: [llength $names] ([join $names {, }])"
}

# every cell and every other wire as in the base
proc wire_print {net} {
  set shapes [wire_shapes [wire_steps $net]]
  return [list [llength $shapes] [zlib crc32 $shapes] [zlib adler32 $shapes]]
}
set channel [open $::env(ECO3_MAPPED)/base.txt]
gets $channel
set cells 0
set moved {}
set resized {}
set other_wires {}
set base_nets 0
while {[gets $channel line] >= 0} {
  set rest [lassign $line kind name]
  if {$kind eq "cell"} {
    incr cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco3: the base cell $name has gone"
    }
    lassign $rest master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [list $x $y $orient $status]} {
      lappend moved $name
    }
  } elseif {$kind eq "wire"} {
    incr base_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco3: the base net $name has gone"
    }
    if {![dict exists $kinds $name] && [wire_print $net] ne $rest} {
      lappend other_wires $name
    }
  } else {
    error "eco3: base line '$line'"
  }
}
close $channel
set added [expr {[llength [$block getInsts]] - $cells}]
set new_nets [expr {[llength [$block getNets]] - $base_nets}]
puts "eco3: base cells $cells; added $added, moved [llength $moved], resized [llength $resized]; new nets $new_nets;\
  other nets with other wires [llength $other_wires]"
if {$added || [llength $moved] || [llength $resized] || [llength $other_wires]} {
  error "eco3: the base has changed beyond the change: [join [concat $moved $resized $other_wires] {, }]"
}

# used spares by the change list's mapping
set channel [open $::env(ECO3_MAPPED)/mapping.csv]
gets $channel
set used {}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  dict set used [lindex $fields 2] [lindex $fields 0]
}
close $channel

# spare list again, each used spare with its release and its pins' nets
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
set channel [open $out/spares.csv w]
puts $channel "instance,function,cell,flavour,cluster,x_um,y_um,orientation,release,connections"
foreach inst [lsort -command {apply {{a b} {
  regexp {^spare_([0-9]+)_(.*)$} [$a getName] -> ca fa
  regexp {^spare_([0-9]+)_(.*)$} [$b getName] -> cb fb
  expr {$ca != $cb ? $ca - $cb : [string compare $fa $fb]}
}}} $spares] {
  regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster function
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [$inst getLocation] x y
  set release ""
  set connections ""
  if {[dict exists $used [$inst getName]]} {
    set release 1.3
    set pins {}
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} \
      [$inst getITerms]] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    set connections [join $pins " "]
  }
  puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s,%s,%s" [$inst getName] $function $master $flavour $cluster \
    [microns $x] [microns $y] [$inst getOrient] $release $connections]
}
close $channel
puts "eco3: spare list with [dict size $used] used spares and [expr {[llength $spares] - [dict size $used]}] others"

# reach of the free spares, from each cell to the nearest free spare of each combinational function
set free_sites {}
foreach inst $spares {
  if {[dict exists $used [$inst getName]] || ![regexp {^spare_[0-9]+_(nand|nor|inv|oai|aoi)[0-9]+$} [$inst getName] -> function]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend free_sites $function [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach function [lsort [dict keys $free_sites]] {
  set worst -1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells || [string match spare_* [$inst getName]] || \
      [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e18
    foreach site [dict get $free_sites $function] {
      set d [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$d < $nearest} {
        set nearest $d
        if {$nearest <= $worst} {
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  puts [format "eco3: free %s spares %d, worst reach %.2f um (at %s) against %.0f um" $function \
    [llength [dict get $free_sites $function]] [microns $worst] $worst_name $spare_reach]
}

# the router's own check of the whole layout, fill included
set_thread_count $route_threads
drt::check_drc -output_file $out/final_drc.rpt
set channel [open $out/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco3: $violations router violations with the fill"
if {$violations} {
  error "eco3: $violations router violations in the final layout"
}

# the frozen checks' exceptions for the sign-off configuration
set flops {}
foreach {name kind} $kinds {
  if {$kind eq "new"} {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![string match spare_* [$inst getName]] && [$iterm isInputSignal]} {
        lappend flops [$inst getName]
      }
    }
  }
}
set flops [lsort -unique $flops]
set channel [open $out/frozen.toml w]
puts $channel "# generated by flow/eco3.tcl from the metal stage; signoff/iwate_bf_eco3.frozen.toml is a copy"
puts $channel {[frozen]}
puts $channel {start = "$layout/eco2/final/iwate_bf.def"}
puts $channel {keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic", "netlist"]}
puts $channel "reason = \"release 1.3 changes only metal and via layers of release 1.2: the listed spares of release 1.2\
  take the change list's gates, their used inputs off the tie nets, and the listed released cells read the new read\
  data of STATUS bit 10 and ID bits 8 and 9; every other cell, connection and base layer is that of release 1.2\""
puts $channel "except = \["
puts $channel "  # spares used by release 1.3"
foreach name [lsort [dict keys $used]] {
  puts $channel "  \"$name\","
}
puts $channel "  # released cells whose input nets change"
foreach name $flops {
  puts $channel "  \"[string map {\\ \\\\} $name]\","
}
puts $channel "\]"
close $channel
puts "eco3: frozen exceptions [dict size $used] spares and [llength $flops] released cells ([join $flops {, }])"

report_cell_figures
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_cells $out/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design.spef
}
foreach corner {slow fast} {
  puts [format "eco3: final %s setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_slack_figures
