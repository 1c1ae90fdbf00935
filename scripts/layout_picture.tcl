# usage: openroad -exit -no_splash scripts/layout_picture.tcl, with DEF, PICTURE and PLATFORM_DIR set
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# the supply mesh would hide the cells, so its wires are dropped from this session's copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -resolution 0.6 $::env(PICTURE)
