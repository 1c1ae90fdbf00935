source flow/setup.tcl

read_views
read_verilog [stage_file synth v]
link_design $design
read_constraints

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# macros by kind, lane and index
set kinds {
  echo  {fakeram7_2048x39 {echo}}
  ref   {fakeram7_2048x39 {ref}}
  delay {fakeram7_256x256 {}}
  fft   {fakeram_256x64 {}}
  ifft  {fakeram7_128x64 {}}
}

proc macro_key {name} {
  set lane -1
  set name [string map {\\ {}} $name]
  set rest $name
  if {[regexp {^(?:g_lane|u_lane)[._]?\[?([0-9]+)\]?(.*)$} $name -> lane rest]} {
    set lane [expr {$lane + 0}]
  }
  set numbers [regexp -all -inline {[0-9]+} [regsub {\.g_sram\.u_sram\.u_macro$} $rest {}]]
  return [list $lane $numbers]
}

# macros of a kind in index order
proc macros_of {master words} {
  set found {}
  foreach inst [instances_of $master] {
    set name [string map {\\ {}} [$inst getName]]
    if {[llength $words] && ![regexp -nocase [join $words |] [regsub {\.g_sram\.u_sram\.u_macro$} $name {}]]} {
      continue
    }
    lassign [macro_key $name] lane numbers
    lappend found [list $lane [expr {[llength $numbers] ? [lindex $numbers end] : 0}] [$inst getName] $inst]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $found]]]
}

set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach {kind spec} $kinds {
  lassign $spec master words
  set macros($kind) [macros_of $master $words]
  set size($kind) [list [microns [[[lindex $macros($kind) 0 3] getMaster] getWidth]] \
    [microns [[[lindex $macros($kind) 0 3] getMaster] getHeight]]]
  puts "floorplan: $kind [llength $macros($kind)] x $master"

  # every macro needs its own lane and index, or the positions would be guessed
  set keys [lmap entry $macros($kind) {lrange $entry 0 1}]
  if {[llength [lsort -unique $keys]] != [llength $keys] || [llength $keys] != 8} {
    error "floorplan: the $kind macros do not map one to one to 8 positions: $keys"
  }
  if {$kind in {echo ref delay} && -1 in [lmap key $keys {lindex $key 0}]} {
    error "floorplan: a $kind macro lies in no lane"
  }
}

set lanes [llength [lsort -unique [lmap entry $macros(echo) {lindex $entry 0}]]]
set per_lane [expr {[llength $macros(echo)] / $lanes}]

# north row width
lassign $size(echo) strip_width strip_height
set pair_width [expr {2 * $strip_width + $channel_width}]
set north_pairs [expr {([llength $macros(echo)] + [llength $macros(ref)]) / 2}]
set north_width [expr {$north_pairs * $pair_width}]

# outline
set sliver [expr {$narrow_row_limit + $macro_halo}]
if {$core_width < $north_width || ($core_width > $north_width && $core_width < $north_width + $sliver)} {
  error "floorplan: the core width $core_width um leaves a row beside the north macros narrower than $sliver um"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: the core $core_width x $core_height um is not a whole number of sites and rows"
}
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um" $macro_area $cell_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl

lassign [core_box] x0 y0 x1 y1
set placements {}
set back_to_back {}

proc put {entry x y orientation} {
  lappend ::placements [list [lindex $entry 2] $x $y $orientation]
}

# facing pair around a channel
proc put_pair {west east x y width} {
  put $west $x $y MY
  put $east [expr {$x + $width + $::channel_width}] $y R0
  return [expr {$x + 2 * $width + $::channel_width}]
}

# north band
set leftover [expr {$core_width - $north_width}]
set north_x [expr {$x0 + ($leftover / 2 >= $narrow_row_limit + $macro_halo ? $leftover / 2 : 0)}]
set north_y [expr {$y1 - $strip_height}]
set north_y [expr {$y0 + floor(($north_y - $y0) / $row_height) * $row_height}]
set x $north_x
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach kind {echo ref} {
    set own [lrange $macros($kind) [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    for {set j 0} {$j < $per_lane / 2} {incr j} {
      if {$x > $north_x} {
        lappend back_to_back [list [expr {$x - $strip_width}] $north_y [expr {$x + $strip_width}] [expr {$north_y + $strip_height}]]
      }
      set x [put_pair [lindex $own $j] [lindex $own [expr {$j + $per_lane / 2}]] $x $north_y $strip_width]
    }
  }
}
set north_end $x

# south band, FFT store
lassign $size(fft) fft_width fft_height
set south_y [expr {$y0 + ceil($pin_band_height / $row_height) * $row_height}]
set x $x0
set fft_count [llength $macros(fft)]
set columns [expr {$fft_count / 2}]
for {set column 0} {$column < $columns} {incr column 2} {
  if {$column > 0} {
    lappend back_to_back [list [expr {$x - $fft_width}] $south_y [expr {$x + $fft_width}] [expr {$south_y + 2 * $fft_height + $stack_gap}]]
  }
  for {set row 0} {$row < 2} {incr row} {
    set west [lindex $macros(fft) [expr {$row * $columns + $column}]]
    set east [lindex $macros(fft) [expr {$row * $columns + $column + 1}]]
    set next [put_pair $west $east $x [expr {$south_y + $row * ($fft_height + $stack_gap)}] $fft_width]
  }
  set x $next
}

# delay pairs
lassign $size(delay) delay_width delay_height
set delay_count [llength $macros(delay)]
set west_width $fft_width
for {set index 0} {$index < $delay_count} {incr index 2} {
  lappend back_to_back [list [expr {$x - $west_width}] $south_y [expr {$x + $delay_width}] [expr {$south_y + $delay_height}]]
  set west_width $delay_width
  set x [put_pair [lindex $macros(delay) $index] [lindex $macros(delay) [expr {$index + 1}]] $x $south_y $delay_width]
}
set south_end $x
set south_top [expr {$south_y + max($delay_height, 2 * $fft_height + $stack_gap)}]

# inverse-FFT store, east of the middle band
lassign $size(ifft) ifft_width ifft_height
set ifft_count [llength $macros(ifft)]
set columns [expr {$ifft_count / 2}]
set ifft_block_width [expr {$columns / 2 * (2 * $ifft_width + $channel_width)}]
set x [expr {$x1 - $narrow_row_limit - $macro_halo - $ifft_block_width}]
set middle_y [expr {($south_top + $north_y - 2 * $ifft_height - $stack_gap) / 2}]
set middle_y [expr {$y0 + round(($middle_y - $y0) / $row_height) * $row_height}]
for {set column 0} {$column < $columns} {incr column 2} {
  if {$column > 0} {
    lappend back_to_back [list [expr {$x - $ifft_width}] $middle_y [expr {$x + $ifft_width}] [expr {$middle_y + 2 * $ifft_height + $stack_gap}]]
  }
  for {set row 0} {$row < 2} {incr row} {
    set west [lindex $macros(ifft) [expr {$row * $columns + $column}]]
    set east [lindex $macros(ifft) [expr {$row * $columns + $column + 1}]]
    set next [put_pair $west $east $x [expr {$middle_y + $row * ($ifft_height + $stack_gap)}] $ifft_width]
  }
  set x $next
}

# the macros' pins sit on their layer's tracks, or the router finds no way in; each macro steps down to
# the nearest position that puts its first signal pin on a track
proc track_step {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [$grid getGridY]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($centre - [lindex $tracks 0]) % $pitch}]
  }
  return 0
}

foreach placement $placements {
  lassign $placement name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  set step [track_step $inst]
  if {$step} {
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation $left [expr {$bottom - $step}]
  }
  puts [format "floorplan: %s %s at %.3f %.3f" $orientation $name $x [microns [lindex [$inst getLocation] 1]]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs over back-to-back macros
proc keep_out {box} {
  lassign $box llx lly urx ury
  set h $::macro_halo
  create_blockage -region [list [expr {$llx - $h}] [expr {$lly - $h}] [expr {$urx + $h}] [expr {$ury + $h}]]
}
foreach box $back_to_back {
  keep_out $box
}

# rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# the starting utilization travels with the database, so the floorplan check can hold every later stage to it
set start [dict get [report_cell_figures] utilization]
odb::dbDoubleProperty_create [ord::get_db_block] start_utilization $start
puts [format "floorplan: starting utilization %.2f%%" $start]
save_stage floorplan
