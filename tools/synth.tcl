# inputs
set top $env(DESIGN)
set out_dir $env(SYNTH_DIR)
set rtl_files $env(RTL_FILES)
set sdc_file $env(SYNTH_SDC)

set_thread_count $env(THREADS)

# slow corner, RVT and LVT; the memories come last because the first library sets the units
foreach lib [concat $env(SLOW_CELL_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}

# scan flops, latches and flops with Q only or other edges are left to the layout or barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers keep their names and values so the layout and the proofs can follow them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -ignore_assertions $rtl_files

# a design's own constraints folder sources the shared files beside it
read_sdc -read_dir [file dirname $sdc_file] -read_dir constraints -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# constraints in one file
proc inline_sdc {file} {
  set text {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      append text [inline_sdc $inner]
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set channel [open $out_dir/$top.sdc w]
puts -nonewline $channel [inline_sdc $sdc_file]
close $channel
