source flow/setup.tcl

read_views
read_verilog [stage_file synth v]
link_design $design
read_constraints

set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# macros by kind, lane and index
proc macro_index {name} {
  set name [string map {\\ {}} $name]
  set lane -1
  regexp {^g_lane\[([0-9]+)\]} $name -> lane
  set numbers [regexp -all -inline {[0-9]+} [regsub {\.g_sram\.u_sram\.u_macro$} [regsub {^g_lane\[[0-9]+\]} $name {}] {}]]
  return [list $lane [lindex $numbers end]]
}

proc macros_of {master {word {}} {lane -1}} {
  set found {}
  foreach inst [instances_of $master] {
    set name [string map {\\ {}} [$inst getName]]
    if {$word ne "" && ![string match *$word* $name]} {
      continue
    }
    lassign [macro_index $name] own_lane index
    if {$lane >= 0 && $own_lane != $lane} {
      continue
    }
    lappend found [list $index $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indices [lsort -unique [lmap entry $found {lindex $entry 0}]]
  if {[llength $indices] != [llength $found]} {
    error "floorplan: $master $word lane $lane macros share an index"
  }
  return [lmap entry $found {lindex $entry 1}]
}

set fft [macros_of fakeram_256x64]
set ifft [macros_of fakeram7_128x64]
foreach lane {0 1} {
  set echo($lane) [macros_of fakeram7_2048x39 u_echo_store $lane]
  set ref($lane) [macros_of fakeram7_2048x39 u_ref_store $lane]
  set delay($lane) [macros_of fakeram7_256x256 {} $lane]
}
foreach {name list} [list fft $fft ifft $ifft echo0 $echo(0) echo1 $echo(1) ref0 $ref(0) ref1 $ref(1) delay0 $delay(0) \
  delay1 $delay(1)] {
  set wanted [expr {$name in {fft ifft} ? 8 : 4}]
  if {[llength $list] != $wanted} {
    error "floorplan: [llength $list] $name macros, not $wanted"
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of [lindex $fft 0]] fft_width fft_height
lassign [size_of [lindex $echo(0) 0]] strip_width strip_height
lassign [size_of [lindex $delay(0) 0]] delay_width delay_height
lassign [size_of [lindex $ifft 0]] ifft_width ifft_height

# row of a lane: store or delay block, four strip pairs, delay or store block, each a pair of stacks facing a channel
set row_width [expr {2 * $fft_width + 4 * (2 * $strip_width + $channel_width) + 2 * $delay_width + 2 * $channel_width}]
if {$row_width + 2 * $side_clearance > $core_width + 1e-6} {
  error "floorplan: a macro row of $row_width um does not fit the core width $core_width um"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "floorplan: macro row %.2f um, core %.2f x %.2f um" $row_width $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
lassign [core_box] x0 y0 x1 y1

# north row from the top of the core down, south row from the pin band up; south macros are mirrored about
# the x axis so that their read data, at the foot of the pin edge, leaves toward the middle band
set placements {}
set north_top $y1
set south_bottom [expr {$y0 + ceil($pin_band_height / $row_height - 1e-6) * $row_height}]

proc on_rows {y} {
  return [expr {$::y0 + floor(($y - $::y0) / $::row_height + 1e-6) * $::row_height}]
}

# a stack, bottom first: instances, x, row, pin edge toward east or west
proc stack {insts x row east} {
  set height [lindex [size_of [lindex $insts 0]] 1]
  set count [llength $insts]
  set total [expr {$count * $height + ($count - 1) * $::stack_gap}]
  if {$row eq "north"} {
    set y [on_rows [expr {$::north_top - $total}]]
    set orient [expr {$east ? "MY" : "R0"}]
  } else {
    set y $::south_bottom
    set orient [expr {$east ? "R180" : "MX"}]
  }
  foreach inst $insts {
    lappend ::placements [list $inst $x $y $orient]
    set y [expr {$y + $height + $::stack_gap}]
  }
  return [list [lindex $::placements end-[expr {$count - 1}] 2] [expr {$y - $::stack_gap}]]
}

# a pair of stacks facing a channel
proc pair {west east x row} {
  set width [lindex [size_of [lindex $west 0]] 0]
  stack $west $x $row 1
  stack $east [expr {$x + $width + $::channel_width}] $row 0
  return [expr {$x + 2 * $width + $::channel_width}]
}

# north row: forward-FFT store, lane 0's strips, lane 0's delay macros
set x [expr {$x0 + $side_clearance}]
set x [pair [lrange $fft 0 3] [lrange $fft 4 7] $x north]
foreach kind {echo ref} {
  upvar 0 $kind strips
  foreach j {0 1} {
    set x [pair [list [lindex $strips(0) $j]] [list [lindex $strips(0) [expr {$j + 2}]]] $x north]
  }
}
set x [pair [lrange $delay(0) 0 1] [lrange $delay(0) 2 3] $x north]
set north_end $x

# south row: lane 1's delay macros, lane 1's strips, inverse-FFT store
set x [expr {$x0 + $side_clearance}]
set x [pair [lrange $delay(1) 0 1] [lrange $delay(1) 2 3] $x south]
foreach kind {echo ref} {
  upvar 0 $kind strips
  foreach j {0 1} {
    set x [pair [list [lindex $strips(1) $j]] [list [lindex $strips(1) [expr {$j + 2}]]] $x south]
  }
}
set x [pair [lrange $ifft 0 3] [lrange $ifft 4 7] $x south]
puts [format "floorplan: rows end at %.3f and %.3f um" $north_end $x]

# the macros' pins sit on their layer's tracks, or the router finds no way in; each macro steps down to
# the nearest position that puts its first signal pin on a track
proc track_step {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [[[ord::get_db_block] findTrackGrid $layer] getGridY]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($centre - [lindex $tracks 0]) % $pitch}]
  }
  return 0
}

foreach placement $placements {
  lassign $placement inst x y orientation
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set step [track_step $inst]
  if {$step} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom - $step}]
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" $orientation $name $x [microns [lindex [$inst getLocation] 1]]]
}

# keep-outs over the seams of back-to-back macros, as high as both stand
set boxes [lmap placement $placements {
  set box [[lindex $placement 0] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set seams 0
foreach west $boxes {
  foreach east $boxes {
    set bottom [expr {max([lindex $west 1], [lindex $east 1])}]
    set top [expr {min([lindex $west 3], [lindex $east 3])}]
    if {abs([lindex $east 0] - [lindex $west 2]) < 0.06 && $top > $bottom} {
      set x [lindex $west 2]
      create_blockage -region [list [expr {$x - $macro_halo}] $bottom [expr {$x + $macro_halo}] $top]
      incr seams
    }
  }
}
puts "floorplan: $seams seams of back-to-back macros under a blockage"

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

set start [dict get [report_cell_figures] utilization]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $start
lassign [middle_band] low high
puts [format "floorplan: middle band %.2f to %.2f um (%.2f um)" $low $high [expr {$high - $low}]]
puts [format "floorplan: starting utilization %.2f%%" $start]
save_stage floorplan
