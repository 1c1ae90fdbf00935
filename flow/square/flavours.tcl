source flow/setup.tcl

set ::clock_tree_built 1
load_stage skew
foreach corner {slow fast} {
  read_spef -corner $corner [stage_file skew spef]
}
set block [ord::get_db_block]

# flip-flops that capture a setup path under the aim go to SLVT, whose setup time is the shortest; the flavours
# share their footprints, so no wire changes. A swap stays only where hold keeps its floor.
proc hold_around {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  foreach path [find_timing_paths -from [get_cells [$inst getName]] -path_delay min -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $flavour_aim] {
  set pin [get_property $path endpoint]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set ends [$inst getName] [get_property $path slack]
  }
}
set swapped 0
set kept 0
dict for {name slack} $ends {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}_SL]
  if {$twin eq "NULL"} {
    continue
  }
  replace_cell [get_cells $name] [get_lib_cells */[$twin getName]]
  set after [get_property [lindex [find_timing_paths -to [get_cells $name] -path_delay max] 0] slack]
  set hold [hold_around $inst]
  if {$after <= $slack || $hold < $flavour_hold_floor} {
    replace_cell [get_cells $name] [get_lib_cells */[$master getName]]
    incr kept
    puts [format "flavours: %s kept %s, setup %.1f ps, %.1f ps in SLVT, hold %.1f ps" $name [$master getName] $slack \
      $after $hold]
  } else {
    incr swapped
  }
}
puts "flavours: [dict size $ends] flip-flops capture under $flavour_aim ps, $swapped to SLVT, $kept kept"

report_cell_figures
report_slack_figures
save_stage flavours
file copy -force [stage_file skew spef] [stage_file flavours spef]
