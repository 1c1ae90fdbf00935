read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a north strip turned away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# an input stream pin moved to the south edge
set die [$block getDieArea]
set bterm [$block findBTerm in_tvalid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 3}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [$die yMin] [expr {$x + 12}] [expr {[$die yMin] + 84}]
$pin setPlacementStatus PLACED

# a scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a netlist that grew past the frozen outline
[odb::dbDoubleProperty_find $block start_utilization] setValue 66.5

write_db [file dirname $::env(CHECK_DB)]/../checks/floorplan_bad.odb
