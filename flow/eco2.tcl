source flow/setup.tcl

# release 1.2, last session: the spares take the places of the scratch route, the tie nets its wires, and the
# layout its fill and views
set ::clock_tree_built 1
read_views
read_db $::env(ECO2_PLACED)/$::env(DESIGN).odb
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO2_OUT)
file mkdir $out
source $::env(ECO2_WIRES)
set spare_reach 40.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the start, cell by cell, and the wires of every released net
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire length] [$wire count]]
}
foreach net [$block getNets] {
  if {![string match spare_*_lo [$net getName]]} {
    set wire_before([$net getName]) [wire_print $net]
  }
}

# spares where the scratch route left them
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![info exists spare_place($name)]} {
    error "eco2: the scratch route has no place for $name"
  }
  lassign $spare_place($name) x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}
if {[llength $spares] != [array size spare_place]} {
  error "eco2: [array size spare_place] places for [llength $spares] spares"
}
check_placement

# tie nets wired as routed there; junctions follow the new stream's ids
set copied 0
foreach name [lsort [array names tie_wire]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name for its wires"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array unset id_of
  foreach step $tie_wire($name) {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args old layer type
        $encoder newPath $id_of($old) $type
      }
      short {
        lassign $args old layer type
        $encoder newPathShort $id_of($old) [$tech findLayer $layer] $type
      }
      virtual {
        lassign $args old layer type
        $encoder newPathVirtualWire $id_of($old) [$tech findLayer $layer] $type
      }
      point {
        lassign $args old x y
        set id_of($old) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args old x y ext
        set id_of($old) [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args old via
        set id_of($old) [$encoder addTechVia [$tech findVia $via]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        error "eco2: wire step $kind of $name is not copied"
      }
    }
  }
  $encoder end
  incr copied
}
set tie_nets [lmap net [$block getNets] {expr {[string match spare_*_lo [$net getName]] ? $net : [continue]}}]
if {$copied != [llength $tie_nets]} {
  error "eco2: wires for $copied of [llength $tie_nets] tie nets"
}

# the copy against the scratch route, path by path and layer by layer
set decoder [odb::dbWireDecoder]
set layer_use {}
foreach net $tie_nets {
  set steps {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 {
        dict incr layer_use [[$decoder getLayer] getName]
        lappend steps path
      }
      4 {
        lappend steps [$decoder getPoint]
      }
      7 {
        lappend steps [[$decoder getTechVia] getName]
      }
      8 {
        lappend steps [$decoder getRect]
      }
    }
  }
  set expected {}
  foreach step $tie_wire([$net getName]) {
    switch -- [lindex $step 0] {
      path {
        lappend expected path
      }
      point {
        lappend expected [lrange $step 2 3]
      }
      tech_via {
        lappend expected [lindex $step 2]
      }
      rect {
        lappend expected [lrange $step 1 4]
      }
    }
  }
  if {$steps ne $expected} {
    error "eco2: the wires of [$net getName] differ from the scratch route"
  }
}
puts "eco2: $copied tie nets wired as routed in the scratch session; paths by layer: $layer_use"

# nothing released has moved, changed or been rewired
set moved 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    if {[lrange $before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
    if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists wire_before($name)] && $wire_before($name) ne [wire_print $net]} {
    incr rewired
  }
}
puts "eco2: released cells moved $moved, resized $changed; released nets with other wires $rewired"
if {$moved || $changed || $rewired} {
  error "eco2: the release 1.1 layout has changed"
}

# reach of the clusters, each at the centre of its cells' bounding box
foreach inst $spares {
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  set box [$inst getBBox]
  if {![info exists extent($cluster)]} {
    set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $extent($cluster) left bottom right top
  set extent($cluster) [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
set sites {}
set spread 0
foreach cluster [lsort -integer [array names extent]] {
  lassign $extent($cluster) left bottom right top
  lappend sites [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
  set spread [expr {max($spread, $right - $left + $top - $bottom)}]
}
set worst -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest 1e18
  foreach site $sites {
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
puts [format "eco2: %d clusters of %d cells, each within %.1f um; worst reach %.2f um, at %s" [llength $sites] \
  [llength $spares] [microns $spread] [microns $worst] $worst_name]
if {[microns $worst] > $spare_reach} {
  error "eco2: $worst_name is [format %.2f [microns $worst]] um from every cluster"
}

# spare list, a hand-off view
set channel [open $out/spares.csv w]
puts $channel "instance,function,cell,flavour,cluster,x_um,y_um,orientation"
foreach inst [lsort -command {apply {{a b} {
  regexp {^spare_([0-9]+)_(.*)$} [$a getName] -> ca fa
  regexp {^spare_([0-9]+)_(.*)$} [$b getName] -> cb fb
  expr {$ca != $cb ? $ca - $cb : [string compare $fa $fb]}
}}} $spares] {
  regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> cluster function
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s" [$inst getName] $function $master $flavour $cluster \
    [microns $x] [microns $y] [$inst getOrient]]
}
close $channel

# fill as the final stage does, then the router's own check of the whole layout
filler_placement $fill_cells
global_connect
check_placement
set_thread_count $route_threads
drt::check_drc -output_file $out/final_drc.rpt
set channel [open $out/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco2: $violations router violations with the fill"
if {$violations} {
  error "eco2: $violations router violations in the final layout"
}

# the frozen checks' exceptions for the sign-off configuration: the spares and their tie nets, by name
proc toml_names {channel names} {
  foreach name $names {
    puts $channel "  \"$name\","
  }
}
set channel [open $out/frozen.toml w]
puts $channel "# generated by flow/eco2.tcl from the spare stage; signoff/iwate_bf_eco2.frozen.toml is a copy"
puts $channel {[frozen]}
puts $channel {start = "$layout/eco1/final/iwate_bf.def"}
puts $channel {keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]}
puts $channel "reason = \"release 1.2 adds spare cells to the final layout of release 1.1 and changes nothing of it:\
  the listed cells are the spares and their tie-low cells, in free sites, with every input tied low and every\
  output open, so they drive nothing, are clocked by nothing and sit on no scan chain\""
puts $channel "# the tie nets reach only spare inputs and come with their cells; the check takes no net names here"
puts $channel "except = \["
foreach cluster [lsort -integer [array names extent]] {
  set members [lsort [lmap inst $spares {expr {[string match spare_${cluster}_* [$inst getName]] ? [$inst getName] : [continue]}}]]
  puts $channel "  # cluster $cluster: [llength $members] cells on [llength [lmap net $tie_nets {expr {[string match spare_${cluster}_* [$net getName]] ? 1 : [continue]}}]] tie nets"
  toml_names $channel $members
}
puts $channel "\]"
close $channel
puts "eco2: frozen exceptions [llength $spares] cells"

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
  puts [format "eco2: final %s setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
report_slack_figures
