source flow/setup.tcl

load_stage detail_place
set block [ord::get_db_block]

# release 1.2's cluster set, one flavour a function for good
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

# macro rows and bands
lassign [core_box] x0 y0 x1 y1
lassign [middle_band] middle_low middle_high
set north_boxes {}
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  if {[lindex $entry 1] >= $middle_high - 1e-3} {
    lappend north_boxes $entry
  } else {
    lappend south_boxes $entry
  }
}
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

# channels: gaps between a row's macros wide enough for rows
proc channels_of {boxes} {
  set edge $::x0
  set found {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box left bottom right top
    if {$left - $edge >= $::channel_width - 1e-3} {
      lappend found [list $edge $left]
    }
    set edge [expr {max($edge, $right)}]
  }
  return $found
}

# cluster sites: a column in each channel, two lines along the middle band, one along the pin band
set targets {}
foreach {boxes low high region} [list $north_boxes $north_low $north_high north $south_boxes $south_low $south_high south] {
  set channels [channels_of $boxes]
  foreach channel $channels {
    lassign $channel left right
    for {set index 0} {$index < $channel_clusters} {incr index} {
      lappend targets [list [expr {($left + $right) / 2}] [expr {$low + ($index + 0.5) * ($high - $low) / $channel_clusters}] $region]
    }
  }
  puts "spares: [llength $channels] channels in the $region row"
}
set count [expr {int(round(($x1 - $x0) / $cluster_pitch))}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]
  foreach share {0.25 0.75} {
    lappend targets [list $x [expr {$middle_low + $share * ($middle_high - $middle_low)}] middle]
  }
  lappend targets [list $x [expr {($y0 + $south_low) / 2}] pin]
}

# free row length in bins of 2 um by 8 rows; a bin under a macro, its halo or a blockage takes nothing
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set bin_x 2.0
set bin_y [expr {8 * $row_height}]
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
  bin_add capacity [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box getDX]]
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
set keep_outs {}
foreach box [concat $north_boxes $south_boxes] {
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
  for {set column [expr {max(0, int(floor(($left - $x0) / $bin_x)))}]} \
    {$column <= min($columns - 1, int(floor(($right - $x0) / $bin_x)))} {incr column} {
    for {set level [expr {max(0, int(floor(($bottom - $y0) / $bin_y)))}]} \
      {$level <= min($levels - 1, int(floor(($top - $y0) / $bin_y)))} {incr level} {
      set blocked($column,$level) 1
    }
  }
}

# a site takes a cluster where its bin and the bins beside it are all rows and a third of them is free
set cluster_length [expr {$ties_per_cluster * [microns [[[ord::get_db] findMaster $tie_master] getWidth]]}]
foreach {function count master} $spare_set {
  set cluster_length [expr {$cluster_length + $count * [microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
set full [expr {$bin_x * 8}]
proc bin_free {column level} {
  set key $column,$level
  if {[info exists ::blocked($key)] || ![info exists ::capacity($key)] || $::capacity($key) < 0.99 * $::full} {
    return -1
  }
  return [expr {$::capacity($key) - ([info exists ::used($key)] ? $::used($key) : 0.0)}]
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
  return [expr {$free >= max(3 * $::cluster_length, 9 * $::full / 3.0)}]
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
  set best {}
  set distance 1e9
  foreach candidate $::candidates {
    set d [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $candidate
    }
  }
  return [list {*}$best $distance]
}
puts "spares: [llength $candidates] bins take a cluster"

# reach of the placed standard cells
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set measured {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend measured [list {*}[centre $inst] [$inst getName]]
  }
}
proc worst_reach {sites} {
  set worst -1
  set worst_cell {}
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

# every site to its nearest bin that takes a cluster, and more sites where a cell is beyond the planned reach
set sites {}
foreach target $targets {
  lassign $target tx ty region
  lassign [nearest_candidate $tx $ty] sx sy shift
  if {$sx eq "" || $shift > $plan_reach} {
    error [format "spares: no free rows within %.0f um of the %s site at %.1f %.1f" $plan_reach $region $tx $ty]
  }
  lappend sites [list $sx $sy $region]
}
while {1} {
  lassign [worst_reach $sites] worst wx wy wname
  if {$worst <= $plan_reach} {
    break
  }
  lassign [nearest_candidate $wx $wy] sx sy shift
  if {$shift > $plan_reach} {
    error "spares: $wname is [format %.1f $shift] um from the nearest free rows that take a cluster"
  }
  puts [format "spares: %s is %.1f um from every site; a site added at %.1f %.1f" $wname $worst $sx $sy]
  lappend sites [list $sx $sy reach]
}
set regions {}
foreach site $sites {
  dict incr regions [lindex $site 2]
}
puts "spares: planned [llength $sites] clusters ($regions), reach [format %.1f $worst] um at the sites"

# the clusters, packed around their sites in rows of about 6 um, then legalized with every other cell locked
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
  }
  set region_of($cluster) $region
  incr cluster
}
set clusters $cluster
set locked {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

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
  foreach entry [lsort -real -index 0 $order] {
    set net [lindex $nets [expr {$count < $inputs / [llength $nets] ? 0 : [llength $nets] - 1}]]
    foreach iterm [lindex $entry 1] {
      $iterm connect $net
      incr count
      incr tied
    }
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
puts "spares: $clusters clusters, [expr {$clusters * (22 + $ties_per_cluster)}] cells, $tied inputs on [llength $tie_nets] tie nets"

# reach from the legalized clusters, each at the centre of its cells' bounding box
set placed_sites {}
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
  set centre_of($cluster) [list [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]]]
  lappend placed_sites $centre_of($cluster)
}
lassign [worst_reach $placed_sites] worst wx wy wname
puts [format "spares: worst reach %.2f um, at %s" $worst $wname]
if {$worst > $spare_reach} {
  error "spares: $wname is [format %.2f $worst] um from every cluster"
}

# spare list and cluster centres
set channel [open $build/spares/spares.csv w]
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
set channel [open $build/spares/clusters.txt w]
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  puts $channel [format "%d %s %.3f %.3f" $cluster $region_of($cluster) {*}$centre_of($cluster)]
}
close $channel

report_cell_figures
save_stage spares
