read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FLOORPLAN_FAULT)
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# the east-most macro of a row, the lowest of a stack
proc east_end {row} {
  set found "NULL"
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $::middle}]
    if {![[$inst getMaster] isBlock] || $north != ($row eq "north")} {
      continue
    }
    if {$found eq "NULL" || [$box xMax] > [[$found getBBox] xMax] ||
        ([$box xMax] == [[$found getBBox] xMax] && [$box yMin] < [[$found getBBox] yMin])} {
      set found $inst
    }
  }
  return $found
}

# a turn about the macro's own place; odb turns about the origin, which would move the macro onto its neighbour
proc turn {inst orient} {
  lassign [$inst getLocation] left bottom
  set before [$inst getOrient]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  puts "damaged: [$inst getName] turned from $before to $orient in its place"
}

switch $fault {
  wide {
    set die [$block getDieArea]
    set right [expr {[$die xMin] + 391 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    $block setDieArea [odb::Rect [$die xMin] [$die yMin] $right [$die yMax]]
    puts "damaged: the die made 391 um wide"
  }
  utilization {
    [odb::dbDoubleProperty_find $block start_utilization] setValue 70.5
    puts "damaged: the starting utilization set to 70.5%"
  }
  edge {
    turn [east_end north] MY
  }
  south {
    turn [east_end south] R0
  }
  gap {
    set inst [east_end south]
    lassign [$inst getLocation] left bottom
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + 500}] $bottom
    $inst setPlacementStatus FIRM
    puts "damaged: [$inst getName] moved 0.5 um east, away from its channel"
  }
  default {
    puts "break_floorplan_square: no fault $fault, only wide, utilization, edge, south and gap"
    exit 1
  }
}

write_db $::env(FLOORPLAN_BAD_DB)
