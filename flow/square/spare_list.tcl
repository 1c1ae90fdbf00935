source flow/setup.tcl

# the spare stage's list with the places and cells of the finished layout
read_views
read_db [stage_file final odb]
set block [ord::get_db_block]
set source [open $build/spares/spares.csv]
set lines [split [string trim [read $source]] \n]
close $source
set channel [open $build/final/spares.csv w]
puts $channel [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] name function
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: $name of the spare stage is not in the finished layout"
  }
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  regexp {^spare_([0-9]+)_} $name -> cluster
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s" $name $function $master $flavour $cluster [microns $x] [microns $y] \
    [$inst getOrient]]
}
close $channel
puts "spares: [expr {[llength $lines] - 1}] cells listed in $build/final/spares.csv"
