source flow/setup.tcl

set ::clock_tree_built 1
load_stage eco
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file eco spef]
}

# repair leaves more SLVT than it needs: cells with the most setup slack go back to LVT in batches, as
# long as the worst slack holds. The flavours share their footprints, so the wires stay as routed.
set slvt_share 0.30
set block [ord::get_db_block]
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {![regexp {^(.*)_SL$} [$master getName] -> stem]} {
    continue
  }
  incr slvt
  if {[$inst isDoNotTouch]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}_L]
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$twin ne "NULL" && $worst ne ""} {
    lappend candidates [list $worst $inst $twin $master]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set wanted [expr {$slvt - int($slvt_share * $cells)}]
set floor [expr {min(0.0, [worst_slack -max -corner slow])}]
set swapped 0
set batch 4000
while {$swapped < $wanted && $swapped < [llength $candidates] && $batch >= 50} {
  set group [lrange $candidates $swapped [expr {$swapped + min($batch, $wanted - $swapped) - 1}]]
  foreach entry $group {
    [lindex $entry 1] swapMaster [lindex $entry 2]
  }
  if {[worst_slack -max -corner slow] < $floor} {
    foreach entry $group {
      [lindex $entry 1] swapMaster [lindex $entry 3]
    }
    set batch [expr {$batch / 2}]
  } else {
    incr swapped [llength $group]
  }
}
puts "final: $swapped cells from SLVT to LVT"

# fillers close the rows; they join the supply by the global connections
filler_placement $fill_cells
global_connect
check_placement

# the decaps carry M1 shapes, so the wires are checked again with them in place
set_thread_count $route_threads
drt::check_drc -output_file $build/final/final_drc.rpt
set channel [open $build/final/final_drc.rpt]
puts "final: [regexp -all -line {^\s*violation type:} [read $channel]] router violations with the fill"
close $channel

report_cell_figures
save_stage final
write_verilog -remove_cells $fill_cells [stage_file final v]

# neither the flavours nor the fill change a wire, so the extraction of the last stage holds
file copy -force [stage_file eco spef] [stage_file final spef]
report_slack_figures
