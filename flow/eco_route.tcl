source [file dirname [info script]]/eco_steps.tcl

# The nets that the edits left without wire are routed in a scratch copy of
# the layout, in which every other net is special and only the cells around
# the changed nets remain, and their wires are then copied into a fresh copy
# of the edited layout. A detailed route of the routed block reroutes every
# net, takes most of an hour a pass and stopped twice on DRT-1231 at
# untouched scan enable pins (R11).
read_db $::env(BUILD_DIR)/$::env(INPUT)
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
set changed [lmap net [unrouted_nets $block] {$net getName}]
puts $report "nets without wire after the edits: [llength $changed]"

# every net that an ECO route wrote, for the spacing check after it
set list [open $build/10_6_eco_route.nets a]
foreach name $changed {
  puts $list $name
}
close $list

proc overlaps {box window} {
  lassign $box left bottom right top
  lassign $window x1 y1 x2 y2
  return [expr {$right >= $x1 && $left <= $x2 && $top >= $y1 && $bottom <= $y2}]
}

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

# a routed net's shapes inside window, as special wires
proc hold_as_special {net window} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    lassign $shape object origin box
    if {![overlaps $box $window]} continue
    if {$origin ne ""} {
      odb::dbSBox_create $special $object {*}$origin NONE
    } else {
      odb::dbSBox_create $special $object {*}$box NONE
    }
  }
  # patches count from the last point of their path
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
      set box [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      if {[overlaps $box $window]} {
        odb::dbSBox_create $special [$decoder getLayer] {*}$box NONE
      }
    }
  }
  odb::dbWire_destroy $wire
}

# wire of source written again on target, a net of another database
proc copy_wire {source target} {
  set block [$target getBlock]
  set tech [$block getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [$source getWire]
  set patches [patch_offsets $wire]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPath $layer $type [$block findNonDefaultRule [[$decoder getRule] getName]]
        } else {
          $encoder newPath $layer $type
        }
      } \
      $odb::dbWireDecoder_POINT {
        $encoder addPoint {*}[$decoder getPoint]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        $encoder addPoint {*}[$decoder getPoint_ext]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "eco_route: via [[$decoder getVia] getName] on [$source getName] is not in the layout"
        }
        $encoder addVia $via
      } \
      $odb::dbWireDecoder_RECT {
        $encoder addRect {*}[lindex $patches 0]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        error "eco_route: opcode $opcode on [$source getName] is not copied"
      }
  }
  $encoder end

  set names {}
  foreach wire [list $wire [$target getWire]] {
    lappend names [lsort [lmap shape [wire_shapes $wire] {
      lassign $shape object origin box
      list [$object getName] $origin $box
    }]] [patch_offsets $wire]
  }
  if {[lindex $names 0] ne [lindex $names 2] || [lindex $names 1] ne [lindex $names 3]} {
    error "eco_route: the wire of [$source getName] changed in the copy"
  }
}

if {[llength $changed]} {
  set threads 12
  if {[info exists ::env(ROUTE_THREADS)]} {
    set threads $::env(ROUTE_THREADS)
  }
  set_thread_count $threads
  set start [clock seconds]

  # window around the changed nets' cells and ports
  # The margin leaves the global router room for a detour; outside the
  # window the routing layers are blocked.
  set margin [expr {10 * [$tech getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  lassign [net_extent [lmap name $changed {$block findNet $name}]] x1 y1 x2 y2
  set window [list \
    [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
    [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
  puts $report "routing window: [lmap value $window {expr {$value / double([$tech getDbUnitsPerMicron])}}] um"

  # scratch layout
  # The checkpoint keeps the access points of the last detailed route, and
  # the router crashed writing them back once cells were taken out
  # (dbITerm::setAccessPoint), so they are cleared first. The spares' marks
  # are cleared in the scratch copy alone, since OpenDB keeps a marked cell
  # or net from being taken out or made special.
  set removed 0
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    if {![overlaps [corners [$inst getBBox]] $window]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    if {[$net getWire] ne "NULL"} {
      hold_as_special $net $window
      incr held
    }
    # the global route's guides of the held nets would be read as well
    $net clearGuides
    $net setSpecial
  }
  lassign $window x1 y1 x2 y2
  lassign [corners $die] left bottom right top
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
    foreach box [list [list $left $bottom $x1 $top] [list $x2 $bottom $right $top] \
        [list $x1 $bottom $x2 $y1] [list $x1 $y2 $x2 $top]] {
      lassign $box from_x from_y to_x to_y
      if {$to_x > $from_x && $to_y > $from_y} {
        odb::dbObstruction_create $block $layer {*}$box
      }
    }
  }
  puts $report "scratch layout: $removed cells outside the window taken out, $held routed nets held as special wires"

  # keep-outs that the spacing check left at markers against held wires,
  # a wire width around each marker
  set keepouts 0
  if {[file exists $build/eco_keepouts]} {
    set dbu [$tech getDbUnitsPerMicron]
    set file [open $build/eco_keepouts]
    foreach line [lsort -unique [split [read $file] \n]] {
      if {[llength $line] != 6} continue
      lassign $line net_name layer_name bx1 by1 bx2 by2
      set grow 0.018
      odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {round(($bx1 - $grow) * $dbu)}] [expr {round(($by1 - $grow) * $dbu)}] \
        [expr {round(($bx2 + $grow) * $dbu)}] [expr {round(($by2 + $grow) * $dbu)}]
      incr keepouts
    }
    close $file
  }
  puts $report "keep-outs at earlier markers: $keepouts"

  source [file dirname [info script]]/route_layers.tcl
  global_route -congestion_iterations 50 -congestion_report_file $build/[file rootname $::env(OUTPUT)]_congestion.rpt
  detailed_route -output_drc $build/[file rootname $::env(OUTPUT)]_drc.rpt
  puts $report "router violations: [detailed_route_num_drvs]"

  # wires into a fresh copy of the edited layout
  set layout [odb::dbDatabase_create]
  odb::read_db $layout $build/$::env(INPUT)
  set target [[$layout getChip] getBlock]
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      copy_wire $net [$target findNet $name]
    }
  }
  puts $report "route of [llength $changed] nets: [expr {[clock seconds] - $start}] s"
  set block $target
}

# Sign-off's routing check judges opens. They are listed here too, so that a
# miss shows in the flow's own report.
set open [unrouted_nets $block]
puts $report "nets without wire after routing: [llength $open]"
foreach net [lrange $open 0 19] {
  puts $report "  [$net getName]"
}
if {[llength $open]} {
  puts "eco_route: [llength $open] nets have no wire, see $build/[file rootname $::env(OUTPUT)].rpt"
}
close $report

if {[llength $changed]} {
  odb::write_db $layout $build/$::env(OUTPUT)
} else {
  global_connect
  write_db $build/$::env(OUTPUT)
}
