# Wire procedures of release 1.2.1's metal-only ECO (flow/eco_metal.tcl,
# flow/eco_metal_route.tcl and flow/eco_metal_check.tcl). The first three
# are also in flow/eco_route.tcl, the route of release 1.2's own ECO, which
# runs code at its top level and is kept as release 1.2 built it.

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# offsets of a wire's patches, in wire order
# dbWireDecoder returns them only through reference arguments, which Tcl
# cannot pass, so they are read from the wire's own entries (opcode 14).
proc patch_offsets {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $patches
}

# segments and vias of a wire, with their layer and box
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$shape getViaXY] [corners [$shape getBox]]]
      } else {
        lappend shapes [list [$shape getTechLayer] {} [corners [$shape getBox]]]
      }
    }
  }
  return $shapes
}

# a wire's path entries, with layers, vias and terminals by name, so that
# they can be written on a net of another database
proc wire_ops {net {skip_bterms {}}} {
  set wire [$net getWire]
  set patches [patch_offsets $wire]
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set rule ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          set type [$decoder getWireType]
          set layer [[$decoder getLayer] getName]
          $decoder next
          set rule [[$decoder getRule] getName]
          lappend ops [list path $layer $type $rule]
        } else {
          lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
        }
      } \
      $odb::dbWireDecoder_POINT {
        lappend ops [list point {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend ops [list via [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        if {[[$decoder getBTerm] getName] ni $skip_bterms} {
          lappend ops [list bterm [[$decoder getBTerm] getName]]
        }
      } \
      default {
        error "eco_metal_route: opcode $opcode on [$net getName] is not copied"
      }
  }
  return $ops
}

# the path entries written as the wire of target
proc write_ops {ops target} {
  set block [$target getBlock]
  set tech [$block getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  foreach op $ops {
    set args [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        lassign $args layer type rule
        if {$rule ne ""} {
          $encoder newPath [$tech findLayer $layer] $type [$block findNonDefaultRule $rule]
        } else {
          $encoder newPath [$tech findLayer $layer] $type
        }
      }
      point {
        $encoder addPoint {*}$args
      }
      tech_via {
        $encoder addTechVia [$tech findVia $args]
      }
      via {
        set via [$block findVia $args]
        if {$via eq "NULL"} {
          error "eco_metal_route: via $args on [$target getName] is not in the layout"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm $args]
      }
    }
  }
  $encoder end
}

# shapes of a wire by layer name, for comparing copies
proc shape_names {wire} {
  return [list [lsort [lmap shape [wire_shapes $wire] {
    lassign $shape object origin box
    list [$object getName] $origin $box
  }]] [lsort [patch_offsets $wire]]]
}

# a wire's patches as {layer x1 y1 x2 y2}; a patch counts from the last
# point of its path
proc patch_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches [patch_offsets $wire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $patches 0] dx1 dy1 dx2 dy2
      set patches [lrange $patches 1 end]
      lappend boxes [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $boxes
}

# metal boxes of a wire from M2 up, segments, via ends and patches, as
# {layer x1 y1 x2 y2}
proc wire_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    lassign $shape object origin box
    if {$origin eq ""} {
      lappend boxes [list $object {*}$box]
    } else {
      lassign $origin ox oy
      foreach via_box [$object getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend boxes [list $layer [expr {[$via_box xMin] + $ox}] [expr {[$via_box yMin] + $oy}] \
          [expr {[$via_box xMax] + $ox}] [expr {[$via_box yMax] + $oy}]]
      }
    }
  }
  lappend boxes {*}[patch_boxes $wire]
  return [lmap box $boxes {
    set layer [lindex $box 0]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    set box
  }]
}
