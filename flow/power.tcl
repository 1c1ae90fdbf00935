source flow/setup.tcl

load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc half_spacing {pitch width} {
  return [expr {$pitch / 2 - $width}]
}

# rails, joining straps and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $join_strap_width -pitch $join_strap_pitch \
  -spacing [half_spacing $join_strap_pitch $join_strap_width] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [half_spacing $mesh_pitch $mesh_width] -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [half_spacing $mesh_pitch $mesh_width] -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the stack from M5 to M8 crosses V6, whose cuts need 78 nm of pitch; M8 to M9 needs 114 nm
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memory supply bars to the straps
set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# bump sites: each rail on a 50 um pitch, the two rails offset by half of it; every M9 strap of
# the rail under the bump's pad is a feed point
proc straps {net layer} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      lappend found [list [microns [$wire xMin]] [microns [$wire xMax]] [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
  return $found
}

lassign [core_box] x0 y0 x1 y1
set offset(VDD) [expr {$bump_pitch / 4}]
set offset(VSS) [expr {3 * $bump_pitch / 4}]
set lines {}
lappend lines {[power]}
foreach net {VDD VSS} {
  set points {}
  set wires [straps $net M9]
  for {set y [expr {$y0 + $offset($net)}]} {$y < $y1} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$x0 + $offset($net)}]} {$x < $x1} {set x [expr {$x + $bump_pitch}]} {
      foreach wire $wires {
        lassign $wire left right bottom top
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $x) <= $bump_size / 2 && $y >= $bottom && $y <= $top} {
          lappend points [format {["M9", %.3f, %.3f]} $middle $y]
        }
      }
    }
  }
  puts "power: $net [llength $points] feed points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
set file [open $build/power/$design.sources.toml w]
puts $file [join $lines \n]
close $file

save_stage power
