source flow/setup.tcl

# release 1.2, second session: the tie nets routed in a scratch copy read from the DEF, in which every released
# net is special wiring, so that the router can neither move nor reroute it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO2_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO2_OUT)
file mkdir $out

# released wires as special wires, shape by shape
set tie_nets {}
set held 0
set rectangles 0
set vias 0
set shape [odb::dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
        incr vias
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr rectangles
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco2: $held released nets held as special wiring, $rectangles rectangles and $vias vias"
puts "eco2: [llength $tie_nets] tie nets to route"
if {[llength $tie_nets] == 0} {
  error "eco2: no tie nets in $::env(ECO2_DEF)"
}

# the released layer range, with the route stage's settings
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $out/congestion.rpt -verbose
set_thread_count $route_threads

# a spare whose pins the released wires shut in, or whose tie wire the router could not clear of them, moves
# to other free sites nearby, every other cell locked, and the tie nets are routed again
proc route_ties {} {
  foreach net $::tie_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::out/route_drc.rpt -verbose 0}]
  set text [utl::teeStringEnd]
  set found {}
  foreach {all name} [regexp -all -inline {No access point for ([^/ ]+)/} $text] {
    lappend found $name
  }
  if {$failed && [llength $found] == 0} {
    error "eco2: the route failed, and names no pin without access"
  }
  if {!$failed} {
    set channel [open $::out/route_drc.rpt]
    set report [read $channel]
    close $channel
    foreach {all sources left bottom right top} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
      set spare [near_spare $sources [dbu [expr {($left + $right) / 2}]] [dbu [expr {($bottom + $top) / 2}]]]
      if {$spare ne ""} {
        lappend found $spare
      }
    }
  }
  return [lsort -unique $found]
}

# the spare that a violation names, or the one on the named tie net nearest to it
proc near_spare {sources x y} {
  foreach source $sources {
    if {[regexp {^inst:(spare_\S+)$} $source -> name]} {
      return $name
    }
  }
  foreach source $sources {
    if {[regexp {^net:(spare_\S+_lo)$} $source -> name]} {
      set best ""
      set distance 1e18
      foreach iterm [[$::block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$d < $distance} {
          set distance $d
          set best [[$iterm getInst] getName]
        }
      }
      return $best
    }
  }
  return ""
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set steps [list [list 0 2] [list 0 -2] [list 30 0] [list -30 0] [list 0 4] [list 0 -4] [list 60 1] [list -60 -1]]
set moves 0
for {set round 0} {1} {incr round} {
  set blocked [route_ties]
  if {[llength $blocked] == 0} {
    break
  }
  if {$round == [llength $steps]} {
    error "eco2: [join $blocked {, }] still have pins without access or tie wires with violations after $round moves"
  }
  lassign [lindex $steps $round] sites rows
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend statuses [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach name $blocked {
    if {![string match spare_* $name]} {
      error "eco2: the released cell $name has a pin without access"
    }
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site_width}] [expr {$y + $rows * $row_height}]
    incr moves
  }
  puts "eco2: round $round moves [join $blocked {, }]"
  detailed_placement
  foreach entry $statuses {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  foreach name $blocked {
    [$block findInst $name] setPlacementStatus PLACED
  }
  global_route -congestion_report_file $out/congestion.rpt
}
puts "eco2: $moves spare moves for pin access and clear tie wires"

set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco2: $violations router violations"
if {$violations} {
  error "eco2: $violations router violations that name no spare"
}

# the tie nets' wires as the codec's steps, junctions by their place in the stream
set decoder [odb::dbWireDecoder]
set layer_use {}
set channel [open $out/wires.tcl w]
puts $channel "# generated by flow/eco2_ties.tcl: wiring of the tie nets, routed in the scratch session"
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco2: [$net getName] is not routed"
  }
  set steps {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set step [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        dict incr layer_use [[$decoder getLayer] getName]
      }
      1 {
        set step [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        dict incr layer_use [[$decoder getLayer] getName]
      }
      2 {
        set step [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        set step [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        set step [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        set step [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        error "eco2: [$net getName] uses the block via [[$decoder getVia] getName]"
      }
      7 {
        set step [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        set step [list rect {*}[$decoder getRect]]
      }
      9 {
        set iterm [$decoder getITerm]
        set step [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        set step [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set step [list rule [[$decoder getRule] getName]]
      }
      12 {
        break
      }
      default {
        error "eco2: [$net getName] has wire step $op, which the copy does not carry"
      }
    }
    lappend steps $step
  }
  puts $channel [list set tie_wire([$net getName]) $steps]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $channel [list set spare_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]]
  }
}
close $channel
puts "eco2: tie net paths by layer: $layer_use"
report_wire_length -net spare_* -detailed_route -summary
