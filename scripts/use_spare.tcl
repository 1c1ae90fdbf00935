source flow/setup.tcl

read_views
read_db $::env(CHECK_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
file mkdir $out

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# spares and their nets are do-not-touch, which would refuse every change below
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc signal_loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

# the first NAND of the lowest cluster, fed by the two nearest released scan flops, drives an input of the
# nearest released gate whose net keeps another load; flop outputs as inputs keep the change free of loops
set spare "NULL"
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_nand0$} [$inst getName] -> number] && ($spare eq "NULL" || $number < $cluster)} {
    set spare $inst
    set cluster $number
  }
}
if {$spare eq "NULL"} {
  puts "use_spare: no spare NAND in $::env(CHECK_DB)"
  exit 1
}
set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp $scan_flop_pattern $master] && [[$inst findITerm QN] getNet] ne "NULL"} {
    lappend flops [list [distance $inst $spare] $inst]
  } elseif {[regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)[0-9]} $master]} {
    lappend gates [list [distance $inst $spare] $inst]
  }
}
set sources [lmap entry [lrange [lsort -integer -index 0 $flops] 0 1] {lindex $entry 1}]
set source_nets [lmap inst $sources {[$inst findITerm QN] getNet}]
set driven "NULL"
foreach entry [lsort -integer -index 0 $gates] {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $source_nets
        && [signal_loads $net] > 1} {
      set driven $iterm
      break
    }
  }
  if {$driven ne "NULL"} {
    break
  }
}
if {[llength $sources] != 2 || $driven eq "NULL"} {
  puts "use_spare: no two scan flops or no gate input near [$spare getName]"
  exit 1
}

# the change, with every net it touches routed again
release $spare
release [$driven getInst]
foreach inst $sources {
  release $inst
}
global_route -start_incremental
set tie_net [[$spare findITerm A] getNet]
set old_net [$driven getNet]
foreach pin {A B} net $source_nets {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
set output_net [odb::dbNet_create $block [$spare getName]_y]
[$spare findITerm Y] connect $output_net
$driven disconnect
$driven connect $output_net
foreach net [concat $source_nets [list $tie_net $old_net]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 0
set channel [open $out/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set driven_name "[[$driven getInst] getName]/[[$driven getMTerm] getName]"
puts "trial: [$spare getName] used, A on [[lindex $source_nets 0] getName], B on [[lindex $source_nets 1] getName],\
  Y on [$output_net getName] into $driven_name (before on [$old_net getName]); 5 nets routed again, $violations router\
  violations"

write_db $out/$design.odb
write_def $out/$design.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# spare list as the metal stage writes it, the used spare with its release and every pin's net
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[a-z]+[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}
set channel [open $out/spares.csv w]
puts $channel "instance,function,cell,flavour,cluster,x_um,y_um,orientation,release,connections"
foreach inst [lsort -command {apply {{a b} {
  regexp {^spare_([0-9]+)_(.*)$} [$a getName] -> ca fa
  regexp {^spare_([0-9]+)_(.*)$} [$b getName] -> cb fb
  expr {$ca != $cb ? $ca - $cb : [string compare $fa $fb]}
}}} $spares] {
  regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} [$inst getName] -> number function
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [$inst getLocation] x y
  set release ""
  set connections {}
  if {[$inst getName] eq [$spare getName]} {
    set release 1.3
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
  }
  puts $channel [format "%s,%s,%s,%s,%d,%.3f,%.3f,%s,%s,%s" [$inst getName] $function $master $flavour $number \
    [microns $x] [microns $y] [$inst getOrient] $release [join $connections " "]]
}
close $channel

# a copy with a free spare of the same cluster on a released net, for the checks' self-tests
set untied [$block findInst spare_${cluster}_nor0]
release $untied
[$untied findITerm A] disconnect
[$untied findITerm A] connect [lindex $source_nets 0]
puts "trial: [$untied getName] untied, A on [[lindex $source_nets 0] getName], in $out/untied.odb"
write_db $out/untied.odb
write_def $out/untied.def
