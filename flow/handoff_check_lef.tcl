source flow/handoff_common.tcl

set failures 0
proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

read_physical_views
puts "handoff: read begin"
read_lef $::env(CHECK_LEF)
puts "handoff: read end"
read_verilog $::env(CHECK_PARENT)
link_design ${design}_parent

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract holds no macro $design"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# every parent port reaches a pin of the abstract
set block [ord::get_db_block]
set inst [$block findInst u_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
    fail "$name has no pin in the abstract"
  }
}

# pin edges and supply layers
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {![dict exists $layers M8] || ![dict exists $layers M9]} {
      fail "$name has pins on [dict keys $layers], not on M8 and M9"
    }
    continue
  }
  incr signal_pins
  set box [$mterm getBBox]
  set gaps [dict create west [microns [$box xMin]] east [expr {$width - [microns [$box xMax]]}] \
    south [microns [$box yMin]] north [expr {$height - [microns [$box yMax]]}]]
  set edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
  if {[string match in_* $name]} {
    set wanted west
  } elseif {[string match out_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not $wanted"
  }
}

# signal pin shapes against the layout's, in die coordinates
set def $::env(CHECK_DEF)
set channel [open $def]
set units ""
set layout {}
set inside 0
while {[gets $channel line] >= 0} {
  if {!$inside} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    regexp {^DIEAREA \( (-?\d+) (-?\d+) \)} $line -> die_x die_y
    set inside [regexp {^PINS \d+} $line]
    continue
  }
  if {[string match "END PINS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) } $line -> name]} {
    set shapes {}
  } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    lappend shapes [list $layer $a $b $c $d]
  } elseif {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      error "$def: pin $name placed $orient, only N is read"
    }
    foreach shape $shapes {
      lassign $shape layer a b c d
      dict lappend layout $name [format "%s %.3f %.3f %.3f %.3f" $layer [expr {double($x + $a - $die_x) / $units}] \
        [expr {double($y + $b - $die_y) / $units}] [expr {double($x + $c - $die_x) / $units}] \
        [expr {double($y + $d - $die_y) / $units}]]
    }
  }
}
close $channel
if {$units eq "" || ![info exists die_x] || [dict size $layout] == 0} {
  error "$def: no units, die area or pins"
}

set abstract {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend abstract [$mterm getName] [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
}
dict for {name shapes} $abstract {
  if {![dict exists $layout $name]} {
    fail "$name is not a pin of the layout"
  } elseif {[lsort [dict get $layout $name]] ne [lsort $shapes]} {
    fail "$name at [lsort $shapes], the layout at [lsort [dict get $layout $name]]"
  }
}
foreach name [dict keys $layout] {
  if {![dict exists $abstract $name]} {
    fail "$name is a pin of the layout, not of the abstract"
  }
}

foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "no supply pin $supply"
  }
}

set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] 1
}
if {[lsort [dict keys $obstructed]] ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "obstructions on [lsort [dict keys $obstructed]], not M1 to M7"
}
puts "handoff: $design [format %.2f $width] x [format %.2f $height] um, $signal_pins signal pins"

# the block as a macro in an empty parent, once the abstract itself holds no fault
if {$failures} {
  puts "handoff: $failures faults in the abstract"
} else {
  set margin 20
  initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 2 2 [expr {$width + 2 * $margin - 2}] [expr {$height + 2 * $margin - 2}]] -site $site_name
  source $platform/openRoad/make_tracks.tcl
  place_macro -macro_name u_block -location [list $margin $margin]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
  check_placement -verbose
  pin_access
  puts "handoff-check: PASS"
}
