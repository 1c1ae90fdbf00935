# a net's wire as the codec's steps, junctions by their place in the stream
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  set steps {}
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch -- $op {
      0 {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      1 {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      2 {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      3 {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      }
      4 {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend steps [list block_via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        lappend steps [list rect {*}[$decoder getRect]]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        lset steps end [list {*}[lindex $steps end] [[[$decoder getRule] getNonDefaultRule] getName]]
      }
      default {
        error "eco3: [$net getName] has wire step $op, which the copy does not carry"
      }
    }
  }
  return $steps
}

# a new wire for a net from such steps; junctions follow the new stream's ids
proc wire_write {net steps} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set args [lassign $step kind]
    switch -- $kind {
      path {
        lassign $args layer type rule
        if {$rule eq ""} {
          $encoder newPath [$tech findLayer $layer] $type
        } else {
          set layer [$tech findLayer $layer]
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction {
        lassign $args old layer type rule
        if {$rule eq ""} {
          $encoder newPath $id_of($old) $type
        } else {
          $encoder newPath $id_of($old) $type [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
        }
      }
      short {
        lassign $args old layer type
        $encoder newPathShort $id_of($old) [$tech findLayer $layer] $type
      }
      virtual {
        lassign $args old layer type
        $encoder newPathVirtualWire $id_of($old) [$tech findLayer $layer] $type
      }
      point {
        lassign $args old x y
        set id_of($old) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args old x y ext
        set id_of($old) [$encoder addPoint $x $y $ext]
      }
      block_via {
        lassign $args old via
        set id_of($old) [$encoder addVia [$block findVia $via]]
      }
      tech_via {
        lassign $args old via
        set id_of($old) [$encoder addTechVia [$tech findVia $via]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      default {
        error "eco3: wire step $kind of [$net getName] is not copied"
      }
    }
  }
  $encoder end
}

# the geometry of a wire, ids left out, for comparing two copies
proc wire_shapes {steps} {
  set shapes {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lappend shapes $step
      }
      junction - short - virtual {
        lappend shapes [list [lindex $step 0] {*}[lrange $step 2 end]]
      }
      point - point_ext - block_via - tech_via {
        lappend shapes [list [lindex $step 0] {*}[lrange $step 2 end]]
      }
      default {
        lappend shapes $step
      }
    }
  }
  return $shapes
}
