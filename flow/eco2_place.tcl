source flow/setup.tcl

# release 1.2, first of three sessions: spare clusters placed into the free sites of release 1.1's final layout
set ::clock_tree_built 1
read_views
read_db $::env(ECO2_START)
read_constraints
set block [ord::get_db_block]
set out $::env(ECO2_OUT)
file mkdir $out

# the cluster set, one flavour a function for good
set spare_set {
  dff  2 SDFHx1_ASAP7_75t_R
  nand 4 NAND2x1_ASAP7_75t_L
  nor  4 NOR2x1_ASAP7_75t_L
  aoi  2 AOI22x1_ASAP7_75t_L
  oai  2 OAI22x1_ASAP7_75t_L
  xor  1 XOR2x2_ASAP7_75t_L
  xnor 1 XNOR2x2_ASAP7_75t_L
  inv  4 INVx2_ASAP7_75t_L
  buf  2 BUFx4_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_R
set ties_per_cluster 2
set spare_reach 40.0
set plan_reach 36.0
set cluster_pitch 35.0
set channel_clusters 4
set south_clusters 2
set wire_share 0.5
set relocate_reach 20.0

# slack of the start, with its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO2_START)].spef
}
foreach corner {slow fast} {
  puts [format "eco2: start %s setup %.2f ps, hold %.2f ps" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# the start, cell by cell
foreach inst [$block getInsts] {
  set before([$inst getName]) [$inst getLocation]
}
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco2: $fill fill cells removed"

# macros by band
lassign [core_box] x0 y0 x1 y1
lassign [middle_band] middle_low middle_high
proc boxes_of {masters} {
  set boxes {}
  foreach master $masters {
    foreach inst [instances_of $master] {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}
set north_boxes [boxes_of fakeram7_2048x39]
set south_boxes [boxes_of {fakeram7_256x256 fakeram_256x64}]
set all_macro_boxes [boxes_of {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64 fakeram7_128x64}]
proc band_of {boxes} {
  set low 1e9
  set high -1e9
  foreach box $boxes {
    set low [expr {min($low, [lindex $box 1])}]
    set high [expr {max($high, [lindex $box 3])}]
  }
  return [list $low $high]
}
lassign [band_of $north_boxes] north_low north_high
lassign [band_of $south_boxes] south_low south_high

# gaps between a band's macros wide enough for rows, the core's edges included
proc channels_of {boxes} {
  lassign [core_box] x0 y0 x1 y1
  set edge $x0
  set found {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box left bottom right top
    if {$left - $edge >= $::narrow_row_limit} {
      lappend found [list $edge $left]
    }
    set edge [expr {max($edge, $right)}]
  }
  if {$x1 - $edge >= $::narrow_row_limit} {
    lappend found [list $edge $x1]
  }
  return $found
}

# cluster sites by band: columns every pitch across a channel, each with a number of sites up its height
set targets {}
proc column_sites {left right low high count region} {
  set columns [expr {max(1, int(ceil(($right - $left) / $::cluster_pitch)))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set index 0} {$index < $count} {incr index} {
      lappend ::targets [list [expr {$left + ($column + 0.5) * ($right - $left) / $columns}] \
        [expr {$low + ($index + 0.5) * ($high - $low) / $count}] $region]
    }
  }
}
set north_channels [channels_of $north_boxes]
foreach channel $north_channels {
  column_sites {*}$channel $north_low $north_high $channel_clusters north
}
set middle_count [expr {int(round(($x1 - $x0) / $cluster_pitch))}]
foreach share {0.25 0.75} {
  for {set index 0} {$index < $middle_count} {incr index} {
    lappend targets [list [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $middle_count}] \
      [expr {$middle_low + $share * ($middle_high - $middle_low)}] middle]
  }
}
set south_channels [channels_of $south_boxes]
foreach channel $south_channels {
  column_sites {*}$channel $south_low $south_high $south_clusters south
}

# pin band: the span of its logic, the register port, register crossings and BIST controller among it
set pin_left 1e9
set pin_right -1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box yMax]] <= $south_low} {
    set pin_left [expr {min($pin_left, [microns [$box xMin]])}]
    set pin_right [expr {max($pin_right, [microns [$box xMax]])}]
  }
}
set pin_count [expr {max(1, int(ceil(($pin_right - $pin_left) / $cluster_pitch)))}]
for {set index 0} {$index < $pin_count} {incr index} {
  lappend targets [list [expr {$pin_left + ($index + 0.5) * ($pin_right - $pin_left) / $pin_count}] \
    [expr {($y0 + $south_low) / 2}] pin]
}
puts [format "eco2: %d north channels, %d south channels, middle band %.2f to %.2f um, pin band logic %.2f to %.2f um" \
  [llength $north_channels] [llength $south_channels] $middle_low $middle_high $pin_left $pin_right]

# released wires on M1 to M3: shapes by row for the spares' own checks, and the share of each bin's tracks that
# M2 and M3 already use
set tech [ord::get_db_tech]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set bin_x 2.0
set bin_y [expr {8 * $row_height}]
set shape [odb::dbShape]
set shapes [odb::new_dbWireShapeItr]
set y0_dbu [dbu $y0]
set row_dbu [dbu $row_height]
set pitch(M2) [microns [[$tech findLayer M2] getPitch]]
set pitch(M3) [microns [[$tech findLayer M3] getPitch]]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {M1 M2 M3}} {
      continue
    }
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$layer in {M1 M2}} {
      set first [expr {([lindex $box 1] - $y0_dbu) / $row_dbu}]
      set last [expr {([lindex $box 3] - $y0_dbu) / $row_dbu}]
      for {set row $first} {$row <= $last} {incr row} {
        lappend wires($layer,$row) $box
      }
    }
    if {$layer in {M2 M3}} {
      set cx [expr {([microns [lindex $box 0]] + [microns [lindex $box 2]]) / 2}]
      set cy [expr {([microns [lindex $box 1]] + [microns [lindex $box 3]]) / 2}]
      set key [expr {int(($cx - $x0) / $bin_x)}],[expr {int(($cy - $y0) / $bin_y)}]
      set length [microns [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1])}]]
      if {![info exists wire_use($layer,$key)]} {
        set wire_use($layer,$key) 0.0
      }
      set wire_use($layer,$key) [expr {$wire_use($layer,$key) + $length}]
    }
  }
}
set track_length(M2) [expr {$bin_x * $bin_y / $pitch(M2)}]
set track_length(M3) [expr {$bin_x * $bin_y / $pitch(M3)}]

# free row length in bins of 2 um by 8 rows
set columns [expr {int(ceil(($x1 - $x0) / $bin_x))}]
set levels [expr {int(ceil(($y1 - $y0) / $bin_y))}]
proc bin_add {name left right y amount} {
  upvar #0 $name bins
  set level [expr {int(($y - $::y0) / $::bin_y)}]
  set first [expr {max(0, int(($left - $::x0) / $::bin_x))}]
  set last [expr {min($::columns - 1, int(($right - $::x0) / $::bin_x))}]
  for {set column $first} {$column <= $last} {incr column} {
    set a [expr {max($left, $::x0 + $column * $::bin_x)}]
    set b [expr {min($right, $::x0 + ($column + 1) * $::bin_x)}]
    if {$b > $a} {
      set key $column,$level
      if {![info exists bins($key)]} {
        set bins($key) 0.0
      }
      set bins($key) [expr {$bins($key) + $amount * ($b - $a) / ($right - $left)}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  bin_add capacity $left $right [microns [$box yMin]] [expr {$right - $left}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  for {set y [microns [$box yMin]]} {$y < [microns [$box yMax]] - 0.01} {set y [expr {$y + $row_height}]} {
    bin_add used $left $right $y [expr {$right - $left}]
  }
}

# bins under a macro, its halo or a placement blockage take nothing
set keep_outs {}
foreach box $all_macro_boxes {
  lassign $box left bottom right top
  lappend keep_outs [list [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] [expr {$right + $macro_halo}] \
    [expr {$top + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach box $keep_outs {
  lassign $box left bottom right top
  set first [expr {max(0, int(floor(($left - $x0) / $bin_x)))}]
  set last [expr {min($columns - 1, int(floor(($right - $x0) / $bin_x)))}]
  set low [expr {max(0, int(floor(($bottom - $y0) / $bin_y)))}]
  set high [expr {min($levels - 1, int(floor(($top - $y0) / $bin_y)))}]
  for {set column $first} {$column <= $last} {incr column} {
    for {set level $low} {$level <= $high} {incr level} {
      set blocked($column,$level) 1
    }
  }
}

# a site takes a cluster where its bin and the bins beside it are all rows and a third of them is free
set cluster_length 0.0
foreach {function count master} $spare_set {
  set cluster_length [expr {$cluster_length + $count * [microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
set cluster_length [expr {$cluster_length + $ties_per_cluster * [microns [[[ord::get_db] findMaster $tie_master] getWidth]]}]
set full [expr {$bin_x * 8}]
proc bin_free {column level} {
  set key $column,$level
  if {[info exists ::blocked($key)] || ![info exists ::capacity($key)] || $::capacity($key) < 0.99 * $::full} {
    return -1
  }
  set taken [expr {[info exists ::used($key)] ? $::used($key) : 0.0}]
  return [expr {$::capacity($key) - $taken}]
}
proc takes_cluster {column level} {
  set free 0.0
  foreach dc {-1 0 1} {
    foreach dl {-1 0 1} {
      set amount [bin_free [expr {$column + $dc}] [expr {$level + $dl}]]
      if {$amount < 0} {
        return 0
      }
      set free [expr {$free + $amount}]
    }
  }
  if {$free < max(3 * $::cluster_length, 9 * $::full / 3.0)} {
    return 0
  }
  foreach layer {M2 M3} {
    set used 0.0
    foreach dc {-1 0 1} {
      foreach dl {-1 0 1} {
        set key [expr {$column + $dc}],[expr {$level + $dl}]
        if {[info exists ::wire_use($layer,$key)]} {
          set used [expr {$used + $::wire_use($layer,$key)}]
        }
      }
    }
    if {$used > $::wire_share * 9 * $::track_length($layer)} {
      return 0
    }
  }
  return 1
}
set candidates {}
for {set column 1} {$column < $columns - 1} {incr column} {
  for {set level 1} {$level < $levels - 1} {incr level} {
    if {[takes_cluster $column $level]} {
      lappend candidates [list [expr {$x0 + ($column + 0.5) * $bin_x}] [expr {$y0 + ($level + 0.5) * $bin_y}]]
    }
  }
}
proc nearest_candidate {x y} {
  set best ""
  set distance 1e9
  foreach candidate $::candidates {
    lassign $candidate cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $candidate
    }
  }
  return [list {*}$best $distance]
}
puts "eco2: [llength $candidates] bins take a cluster"

# placed standard cells that the reach counts: all but fill and the macros
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set measured {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} {
    continue
  }
  lassign [centre $inst] cx cy
  lappend measured [list [microns $cx] [microns $cy] [$inst getName]]
}
proc worst_reach {sites} {
  set worst -1
  set worst_cell ""
  foreach cell $::measured {
    lassign $cell x y name
    set nearest 1e9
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
      set worst_cell $cell
    }
  }
  return [list $worst {*}$worst_cell]
}

# every band site goes to its nearest bin that takes a cluster
set sites {}
foreach target $targets {
  lassign $target tx ty region
  lassign [nearest_candidate $tx $ty] sx sy shift
  if {$shift > 10.0} {
    puts [format "eco2: %s site at %.1f %.1f moves %.1f um to free rows at %.1f %.1f" $region $tx $ty $shift $sx $sy]
  }
  lappend sites [list $sx $sy $region]
}

# where the bands leave a cell beyond the planned reach, a site goes to the free rows nearest it
while {1} {
  lassign [worst_reach $sites] worst wx wy wname
  if {$worst <= $plan_reach} {
    break
  }
  lassign [nearest_candidate $wx $wy] sx sy shift
  if {$shift > $plan_reach} {
    error "eco2: $wname is [format %.1f $shift] um from the nearest free rows that take a cluster"
  }
  puts [format "eco2: %s is %.1f um from every site; a site added at %.1f %.1f" $wname $worst $sx $sy]
  lappend sites [list $sx $sy reach]
}
set regions {}
foreach site $sites {
  dict incr regions [lindex $site 2]
}
puts "eco2: planned [llength $sites] clusters ($regions), reach [format %.1f $worst] um at the sites"
puts "eco2: planned cells [expr {[llength $sites] * (22 + $ties_per_cluster)}] tie nets [expr {[llength $sites] * $ties_per_cluster}]"

# the clusters, packed around their sites in rows of about 6 um
set cluster 0
foreach site $sites {
  lassign $site sx sy region
  set members {}
  foreach {function count master} $spare_set {
    for {set n 0} {$n < $count} {incr n} {
      lappend members [list $function $n $master]
    }
  }
  for {set n 0} {$n < $ties_per_cluster} {incr n} {
    lappend members [list tie $n $tie_master]
  }
  set x [expr {$sx - 3.0}]
  set y [expr {$sy - 2 * $row_height}]
  foreach member $members {
    lassign $member function n master_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$function$n]
    if {$x + [microns [$master getWidth]] > $sx + 3.0} {
      set x [expr {$sx - 3.0}]
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [microns [$master getWidth]]}]
    if {$function eq "tie"} {
      lappend ties($cluster) $inst
    } else {
      lappend spares($cluster) $inst
    }
    set region_of($cluster) $region
  }
  incr cluster
}
set clusters $cluster

# legalized into free sites with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

# a spare flop's own M2 must keep clear of released M2, and a spare's pins of released M1
proc clashes {inst} {
  set master [$inst getMaster]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set margin [dbu 0.02]
  set end_margin [dbu 0.06]
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M2"} {
      lappend boxes [list M2 [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer in {M1 M2}} {
          lappend boxes [list $layer [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
    }
  }
  foreach entry $boxes {
    lassign $entry layer left bottom right top
    set rect [odb::Rect]
    $rect init $left $bottom $right $top
    $transform apply $rect
    set left [expr {[$rect xMin] - $end_margin}]
    set bottom [expr {[$rect yMin] - $margin}]
    set right [expr {[$rect xMax] + $end_margin}]
    set top [expr {[$rect yMax] + $margin}]
    set row [expr {([$rect yMin] - $::y0_dbu) / $::row_dbu}]
    if {![info exists ::wires($layer,$row)]} {
      continue
    }
    foreach box $::wires($layer,$row) {
      lassign $box bl bb br bt
      if {$bl < $right && $br > $left && $bb < $top && $bt > $bottom} {
        return 1
      }
    }
  }
  return 0
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# free spans of each row, every instance in place
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([expr {([$box yMin] - $y0_dbu) / $row_dbu}]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend taken([expr {([$box yMin] - $y0_dbu) / $row_dbu}]) [list [$box xMin] [$box xMax] [$inst getName]]
}

# the free site nearest the cell's place where it meets no released wire
proc relocate {inst} {
  set name [$inst getName]
  set width [[$inst getMaster] getWidth]
  lassign [centre $inst] cx cy
  set home [expr {([[$inst getBBox] yMin] - $::y0_dbu) / $::row_dbu}]
  set options {}
  for {set row [expr {$home - 40}]} {$row <= $home + 40} {incr row} {
    if {![info exists ::row_spans($row)]} {
      continue
    }
    set y [expr {$::y0_dbu + $row * $::row_dbu}]
    set others [lsort -integer -index 0 [lsearch -all -inline -not -index 2 \
      [expr {[info exists ::taken($row)] ? $::taken($row) : {}}] $name]]
    foreach span $::row_spans($row) {
      lassign $span left right orient
      set edge $left
      foreach interval [concat $others [list [list $right $right {}]]] {
        lassign $interval start end
        if {$start > $edge} {
          set gap_end [expr {min($start, $right)}]
          for {set x $edge} {$x + $width <= $gap_end} {incr x $::site_width} {
            set d [expr {abs($x + $width / 2 - $cx) + abs($y + $::row_dbu / 2 - $cy)}]
            if {$d <= [dbu $::relocate_reach]} {
              lappend options [list $d $x $y $orient $row]
            }
          }
        }
        set edge [expr {max($edge, $end)}]
        if {$edge >= $right} {
          break
        }
      }
    }
  }
  foreach option [lsort -integer -index 0 $options] {
    lassign $option d x y orient row
    $inst setOrient $orient
    $inst setLocation $x $y
    if {![clashes $inst]} {
      set old [expr {([[$inst getBBox] yMin] - $::y0_dbu) / $::row_dbu}]
      foreach key [array names ::taken] {
        set ::taken($key) [lsearch -all -inline -not -index 2 $::taken($key) $name]
      }
      lappend ::taken($row) [list $x [expr {$x + $width}] $name]
      return [microns $d]
    }
  }
  error "eco2: no free site within $::relocate_reach um of $name meets no released wire"
}
set shifted 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [clashes $inst]} {
    set farthest [expr {max($farthest, [relocate $inst])}]
    incr shifted
  }
}
puts [format "eco2: %d spares moved away from released wires, at most %.1f um" $shifted $farthest]
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco2: $moved released cells moved"
}

# each input of a spare on a tie cell of its cluster: the spares nearer the first take the first, until it
# has half of the inputs
set tie_nets {}
set tied 0
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set nets {}
  foreach tie $ties($cluster) {
    set net [odb::dbNet_create $block "[$tie getName]_lo"]
    [$tie findITerm L] connect $net
    lappend nets $net
    lappend tie_nets $net
  }
  lassign [centre [lindex $ties($cluster) 0]] ax ay
  lassign [centre [lindex $ties($cluster) end]] bx by
  set order {}
  set inputs 0
  foreach inst $spares($cluster) {
    lassign [centre $inst] cx cy
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lappend order [list [expr {abs($ax - $cx) + abs($ay - $cy) - abs($bx - $cx) - abs($by - $cy)}] $pins]
    incr inputs [llength $pins]
  }
  set count 0
  foreach entry [lsort -integer -index 0 $order] {
    set net [lindex $nets [expr {$count < $inputs / [llength $nets] ? 0 : [llength $nets] - 1}]]
    foreach iterm [lindex $entry 1] {
      $iterm connect $net
      incr count
      incr tied
    }
  }
}
foreach net $tie_nets {
  if {[llength [$net getITerms]] > 40} {
    error "eco2: [$net getName] ties [expr {[llength [$net getITerms]] - 1}] pins"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect
puts "eco2: $clusters clusters, [expr {$clusters * (22 + $ties_per_cluster)}] cells, $tied inputs on [llength $tie_nets] tie nets"

# reach from the legalized clusters, each at the centre of its cells' bounding box
set placed_sites {}
set spread 0.0
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set left 1e18
  set bottom 1e18
  set right -1e18
  set top -1e18
  foreach inst [concat $spares($cluster) $ties($cluster)] {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set spread [expr {max($spread, [microns [expr {$right - $left + $top - $bottom}]])}]
  lappend placed_sites [list [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]]]
  set centre_of($cluster) [lindex $placed_sites end]
}
lassign [worst_reach $placed_sites] worst wx wy wname
puts [format "eco2: legalized clusters span at most %.1f um; worst reach %.2f um, at %s" $spread $worst $wname]
if {$worst > $spare_reach} {
  error "eco2: $wname is [format %.2f $worst] um from every cluster"
}

# spare list
set channel [open $out/spares.csv w]
puts $channel "instance,function,cell,flavour,cluster,x_um,y_um,orientation"
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  foreach inst [concat $spares($cluster) $ties($cluster)] {
    regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> function
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    lassign [$inst getLocation] lx ly
    puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s" [$inst getName] $function $master $flavour $cluster \
      [microns $lx] [microns $ly] [$inst getOrient]]
  }
}
close $channel
set channel [open $out/clusters.txt w]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  puts $channel [format "%d %s %.3f %.3f" $cluster $region_of($cluster) {*}$centre_of($cluster)]
}
close $channel

write_db $out/$design.odb
write_def $out/$design.def
