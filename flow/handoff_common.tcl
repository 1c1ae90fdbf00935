source flow/setup.tcl

set handoff $::env(HANDOFF_DIR)
set handoff_database $::env(HANDOFF_STAGE)/$design.odb
set corner_name [dict create SS slow FF fast]

proc read_physical_views {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# one corner's Liberty, so every arc of the session belongs to it
proc read_corner_libs {corner} {
  set side [expr {$corner eq "SS" ? "SLOW" : "FAST"}]
  foreach lib [concat $::env(${side}_CELL_LIBS) $::env(${side}_EXTRA_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# whole commands of an SDC file, continued lines joined
proc sdc_commands {file} {
  set channel [open $file]
  set commands {}
  set pending ""
  while {[gets $channel line] >= 0} {
    append pending $line \n
    if {[info complete $pending] && ![string match {*\\} [string trimright $line]]} {
      if {[string trim $pending] ne "" && ![string match #* [string trim $pending]]} {
        lappend commands [string trim $pending]
      }
      set pending ""
    }
  }
  close $channel
  return $commands
}

proc write_commands {file commands} {
  set channel [open $file w]
  puts $channel [join $commands \n]
  close $channel
}

# ports by direction, the stream and register ports or every port but the clocks
proc port_sides {which} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$which eq "every"} {
      if {$name ni {clk reg_clk}} {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $name
      }
    } elseif {[regexp {^(in_t(valid|data|last|user)|out_tready|reg_(req|we|addr|wdata))} $name]} {
      lappend inputs $name
    } elseif {[regexp {^(out_t(valid|data|last|user)|in_tready|reg_(ack|rdata))} $name]} {
      lappend outputs $name
    }
  }
  return [list [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

# worst setup and hold slack of each port, in ps
proc write_port_slacks {file which} {
  lassign [port_sides $which] inputs outputs
  set channel [open $file w]
  foreach {direction names} [list from $inputs to $outputs] {
    foreach name $names {
      set row [list $name]
      foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -$direction [get_ports $name] -path_delay $side -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend row [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
      }
      puts $channel [join $row \t]
    }
  }
  close $channel
}

# signal connections of every instance pin, as {instance pin net} lines
proc connections {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend lines [list $name [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  return $lines
}
