read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

# spare flip-flops of the lowest cluster, and a scan flop that feeds the scan input of another directly
set cluster ""
set feeder "NULL"
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_dff0$} [$inst getName] -> number]} {
    if {$cluster eq "" || $number < $cluster} {
      set cluster $number
    }
  } elseif {$feeder eq "NULL" && ![string match spare_* [$inst getName]]
      && [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm QN] getNet] ne "NULL"} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]
          && ![string match spare_* [$load getName]]} {
        set feeder $inst
        set follower $load
      }
    }
  }
}
if {$cluster eq "" || $feeder eq "NULL"} {
  puts "break_spares: no spare flip-flop or no scan flop pair in $::env(CHECK_DB)"
  exit 1
}

# spares are do-not-touch, which would refuse every change below
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach inst [list [$block findInst spare_${cluster}_dff0] [$block findInst spare_${cluster}_dff1] $feeder $follower] {
  release $inst
}

if {$fault eq "untied"} {
  # scan enable taken from the tree of a working flop
  set spare [$block findInst spare_${cluster}_dff0]
  set net [[$feeder findITerm SE] getNet]
  [$spare findITerm SE] disconnect
  [$spare findITerm SE] connect $net
  puts "damaged: [$spare getName] SE moved to [$net getName]"
} elseif {$fault eq "floating"} {
  set spare [$block findInst spare_${cluster}_dff0]
  [$spare findITerm D] disconnect
  puts "damaged: [$spare getName] D left floating"
} elseif {$fault eq "chained"} {
  # spliced between two neighbours of a chain
  set spare [$block findInst spare_${cluster}_dff1]
  set net [[$feeder findITerm QN] getNet]
  [$spare findITerm SI] disconnect
  [$spare findITerm SI] connect $net
  set splice [odb::dbNet_create $block spare_splice]
  [$spare findITerm QN] connect $splice
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect $splice
  puts "damaged: [$spare getName] spliced between [$feeder getName] and [$follower getName]"
} else {
  puts "break_spares: unknown fault '$fault'"
  exit 1
}

write_db $::env(SPARE_BAD_DB)
