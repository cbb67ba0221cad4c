source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/eco_wires.tcl

# Route of release 1.2.1's metal-only ECO; it grew from flow/eco_route.tcl,
# the route of release 1.2's own ECO, which is kept as release 1.2 built it.
# The nets that the edit left without wire, and the branches of the nets that
# it only gave new pins, are routed in a scratch copy of the layout, in which
# every other net is special and only the cells around the changed nets
# remain, and their wires are then copied into a fresh copy of the edited
# layout. A detailed route of the routed block reroutes every net, takes most
# of an hour a pass and stopped twice on DRT-1231 at untouched scan enable
# pins (R11).
read_db $::env(BUILD_DIR)/$::env(INPUT)
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
set changed [lmap net [unrouted_nets $block] {$net getName}]
puts $report "nets without wire after the edits: [llength $changed]"

# A net that an edit only gave new pins keeps its wire, and the route adds a
# branch from the new pins to that wire (eco_branches: the net and its new
# pins, one net a line). Routed anew, such a net took other pins' access
# points beside the held wires of its neighbours (run R31: _00110_ at an OR3
# beside net12940).
set branches [dict create]
if {[file exists $build/eco_branches]} {
  set file [open $build/eco_branches]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
      set net [$block findNet [lindex $line 0]]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco_metal_route: branch net [lindex $line 0] has no wire to grow"
      }
      dict set branches [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file
}
lappend changed {*}[dict keys $branches]
puts $report "nets that keep their wire and gain a branch: [dict size $branches]"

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
  foreach patch [patch_boxes $wire] {
    if {[overlaps [lrange $patch 1 4] $window]} {
      odb::dbSBox_create $special {*}$patch NONE
    }
  }
  odb::dbWire_destroy $wire
}

# wire of source written again on target, a net of another database; a
# branch net's target keeps its own wire ahead of the branch
proc copy_wire {source target {skip_bterms {}}} {
  set ops [wire_ops $source $skip_bterms]
  set expected [shape_names [$source getWire]]
  if {[$target getWire] ne "NULL"} {
    set kept [shape_names [$target getWire]]
    set expected [list [lsort [concat [lindex $kept 0] [lindex $expected 0]]] \
      [lsort [concat [lindex $kept 1] [lindex $expected 1]]]]
    set ops [concat [wire_ops $target] $ops]
    odb::dbWire_destroy [$target getWire]
  }
  write_ops $ops $target
  if {[shape_names [$target getWire]] ne $expected} {
    error "eco_metal_route: the wire of [$source getName] changed in the copy"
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
  # A branch net's released wire becomes a terminal of the net, made of that
  # wire's metal from M2 up, and only the new pins stay on the net, so that
  # the router draws the branch from them to the wire and leaves the wire
  # and the other pins' access as they are.
  set terminals {}
  set index 0
  dict for {name gained} $branches {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net eco_branch_$index]
    incr index
    lappend terminals [$bterm getName]
    $bterm setSigType SIGNAL
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    set boxes 0
    foreach box [wire_boxes [$net getWire]] {
      if {[overlaps [lrange $box 1 4] $window]} {
        odb::dbBox_create $pin {*}$box
        incr boxes
      }
    }
    $pin setPlacementStatus FIRM
    odb::dbWire_destroy [$net getWire]
    set kept 0
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $gained} {
        $iterm disconnect
      } else {
        incr kept
      }
    }
    if {$kept != [llength $gained]} {
      error "eco_metal_route: $kept of the [llength $gained] new pins of $name are on the net"
    }
    puts $report "branch of $name: [llength $gained] new pins to its wire of $boxes boxes"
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
      copy_wire $net [$target findNet $name] $terminals
    }
  }
  # the branches are in the layout; a later route takes only what is listed anew
  file delete $build/eco_branches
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
  puts "eco_metal_route: [llength $open] nets have no wire, see $build/[file rootname $::env(OUTPUT)].rpt"
}
close $report

if {[llength $changed]} {
  odb::write_db $layout $build/$::env(OUTPUT)
} else {
  global_connect
  write_db $build/$::env(OUTPUT)
}
