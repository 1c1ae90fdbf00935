# the spare list of release 1.2, or with the release and the nets of every used spare, as a dict by instance
proc read_spare_list {path} {
  set header "instance,function,cell,flavour,cluster,x_um,y_um,orientation"
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] eq "$header,release,connections"} {
    set columns 10
  } elseif {[lindex $lines 0] eq $header} {
    set columns 8
  } else {
    error "$path does not start with the header $header,release,connections"
  }
  set listed [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    if {[llength $fields] != $columns} {
      error "$path:$number has [llength $fields] fields, not $columns"
    }
    lassign $fields name function cell flavour cluster x y orientation release connections
    if {![regexp {^spare_([0-9]+)_([a-z]+)[0-9]+$} $name -> name_cluster name_function]
        || $name_cluster ne $cluster || $name_function ne $function} {
      error "$path:$number: $name does not name cluster $cluster and function $function"
    }
    if {[dict exists $listed $name]} {
      error "$path:$number: $name is listed twice"
    }
    if {$release ne "" && ![regexp {^[0-9]+\.[0-9]+$} $release]} {
      error "$path:$number: $name has the release '$release', not a number such as 1.3"
    }
    if {($release eq "") != ($connections eq "")} {
      error "$path:$number: $name has the release '$release' and the connections '$connections'; a used spare needs\
        both, a free one neither"
    }
    set pins [dict create]
    foreach item [expr {$connections eq "" ? {} : [split $connections " "]}] {
      if {![regexp {^([^=]+)=(.+)$} $item -> pin net] || [dict exists $pins $pin]} {
        error "$path:$number: '$item' of $name is not a PIN=NET item of its own pin"
      }
      dict set pins $pin [string map {\\ {}} $net]
    }
    dict set listed $name [dict create cell $cell release $release connections $pins]
  }
  if {[dict size $listed] == 0} {
    error "$path lists no spares"
  }
  return $listed
}

proc spare_used {name} {
  return [expr {[dict exists $::listed $name] && [dict get $::listed $name release] ne ""}]
}

# how a used spare's pins differ from its nets in the list
proc connection_differences {inst wanted} {
  set differences {}
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    lappend pins $pin
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [string map {\\ {}} [[$iterm getNet] getName]]}]
    if {![dict exists $wanted $pin]} {
      lappend differences "$pin is [expr {$net eq "" ? "unconnected" : "on $net"}], the list names no net"
    } elseif {$net eq ""} {
      lappend differences "$pin is unconnected, listed on [dict get $wanted $pin]"
    } elseif {$net ne [dict get $wanted $pin]} {
      lappend differences "$pin is on $net, listed on [dict get $wanted $pin]"
    }
  }
  foreach pin [lsort [dict keys $wanted]] {
    if {$pin ni $pins} {
      lappend differences "the list names $pin, which the cell has not"
    }
  }
  return $differences
}

# first output of a free spare that reaches another pin or a port
proc open_output_problem {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set reached {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne [$inst getName]} {
        lappend reached "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend reached "port [$bterm getName]"
    }
    if {[llength $reached]} {
      set more [expr {[llength $reached] > 3 ? " and more" : ""}]
      return "[[$iterm getMTerm] getName] is on [$net getName], which reaches [join [lrange $reached 0 2] {, }]$more"
    }
  }
  return ""
}

# a used spare flip-flop serves as a scan flop when its scan enable is off the tie nets
proc scan_use {inst} {
  if {![spare_used [$inst getName]] || ![regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# every spare of the layout in the list and the other way round, at its cell, each used one on its listed nets
proc listed_spare_problems {spare_insts} {
  set problems {}
  foreach inst $spare_insts {
    set name [$inst getName]
    set present($name) 1
    if {![dict exists $::listed $name]} {
      lappend problems "spare $name is in the layout but not listed"
      continue
    }
    set cell [dict get $::listed $name cell]
    if {[[$inst getMaster] getName] ne $cell} {
      lappend problems "spare $name is a [[$inst getMaster] getName], listed as a $cell"
    } elseif {[spare_used $name]} {
      foreach text [connection_differences $inst [dict get $::listed $name connections]] {
        lappend problems "used spare $name does not match the list: $text"
      }
    }
  }
  foreach name [lsort [dict keys $::listed]] {
    if {![info exists present($name)]} {
      lappend problems "spare $name is listed but not in the layout"
    }
  }
  return $problems
}
