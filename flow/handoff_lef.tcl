source flow/handoff_common.tcl

read_physical_views
read_db $handoff_database
set block [ord::get_db_block]

# netlists with and without the physical-only cells
set physical_cells [concat $fill_cells $tap_master]
write_verilog -remove_cells $physical_cells $handoff/$design.v
write_verilog $handoff/${design}_physical.v

# supply pins on the top straps, where the parent joins its grid
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  puts "handoff: [$net getName] $straps strap pins on M8 and M9"
}

# the writer blocks every layer in use, implants and supply layers too; only M1 to M7 stay obstructed, so the
# parent reaches the straps on M8 and M9
set draft $handoff/$design.lef.draft
write_abstract_lef -bloat_occupied_layers $draft
set channel [open $draft]
set lines [split [read $channel] \n]
close $channel
file delete $draft

set kept {}
set in_obstruction 0
set keep_layer 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep_layer 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep_layer [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {!$in_obstruction || $keep_layer} {
    lappend kept $line
  }
}
set channel [open $handoff/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "handoff: wrote $handoff/$design.lef"
