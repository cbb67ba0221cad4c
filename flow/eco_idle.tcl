source [file dirname [info script]]/eco_steps.tcl

# Functional ECO on the released routed block: the cones that eco_cones.py
# took from the patched netlist are built in, the logic that they replace is
# removed, the new flops join the scan chain of the register whose clock leaf
# they share, and every other cell keeps its place.
set build $::env(BUILD_DIR)
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(CONES)

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
remove_fillers
set before [cell_snapshot $block]

# the database keeps a bus bit's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {reference} {
  global block
  lassign $reference kind name pin
  set name [db_name $name]
  switch $kind {
    new - net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no register $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference in the layout"
  }
  return $net
}

# nets of the new logic
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    lassign [lindex $connection 1] kind name
    if {$kind eq "new" && [$block findNet [db_name $name]] eq "NULL"} {
      odb::dbNet_create $block [db_name $name]
    }
  }
}

# new flops, clocked and scan-enabled like their neighbour
set added {}
foreach register $eco_registers {
  lassign $register name master neighbour_name
  set neighbour [$block findInst [db_name $neighbour_name]]
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  set output [odb::dbNet_create $block "idle_eco_[string map {. _ \[ _ \] _} $name]"]
  [$inst findITerm QN] connect $output
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
  }
  lappend added $inst
  puts $report "register $name ($master) on clock net [[[$inst findITerm CLK] getNet] getName] beside $neighbour_name"
}

# new logic
set logic {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [find_net $reference]
  }
  lappend added $inst
  lappend logic $inst
}

# register inputs moved to the new logic
set freed {}
foreach input $eco_inputs {
  lassign $input name pin reference
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed $old
  }
  $iterm connect [find_net $reference]
}

# logic that drives nothing any more, back from the freed inputs
# A net that keeps other loads loses its wire, which still reaches the pin
# that left it.
set removed 0
set touched {}
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [loads $net]] || [llength [$net getBTerms]]} {
    lappend touched $net
    continue
  }
  set inst [driver $net]
  if {$inst ne "NULL"} {
    if {[regexp {^(SDF|DFF|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
      error "eco: register [$inst getName] would be left without loads"
    }
    foreach iterm [input_iterms $inst] {
      lappend freed [$iterm getNet]
    }
    puts $report "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# scan: each new flop follows its neighbour in the chain
# The neighbour's successor is found through any hold buffers on the link,
# which stay between the neighbour and the first new flop.
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  while 1 {
    set next {}
    foreach iterm [loads $net] {
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$cell getName]]} {
        lappend next $iterm
      } elseif {[is_buffer $cell] && [llength [loads [output_net $cell]]] == 1} {
        set hop [lindex [loads [output_net $cell]] 0]
        if {[[$hop getMTerm] getName] eq "SI" || [is_buffer [$hop getInst]] \
            || [string match scan_out_gate_* [[$hop getInst] getName]]} {
          lappend next [list buffer $cell]
        }
      }
    }
    if {[llength $next] != 1} {
      error "eco: no single chain successor after [$inst getName]"
    }
    set next [lindex $next 0]
    if {[lindex $next 0] ne "buffer"} {
      return $next
    }
    set net [output_net [lindex $next 1]]
  }
}

set chain_links {}
foreach register $eco_registers {
  lassign $register name master neighbour_name
  dict lappend chain_links [db_name $neighbour_name] [db_name $name]
}
dict for {neighbour_name names} $chain_links {
  set successor [chain_successor [$block findInst $neighbour_name]]
  set link [$successor getNet]
  $successor disconnect
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $successor connect $link
  puts $report "chain: [join $names { -> }] after $neighbour_name, before [[$successor getInst] getName]"
}

# the chain listing as it now stands
set listing_in [open $::env(CHAINS_IN)]
set listing_out [open $build/6_1_cts.chains w]
set inserted 0
foreach line [split [string trimright [read $listing_in] \n] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "chain"} {
    set flops [lindex $fields 4]
    dict for {neighbour_name names} $chain_links {
      set position [lsearch -exact $flops $neighbour_name]
      if {$position >= 0} {
        set flops [linsert $flops [expr {$position + 1}] {*}$names]
        incr inserted [llength $names]
      }
    }
    set length [llength $flops]
    set fields [list [lindex $fields 0] [lindex $fields 1] $length [expr {$length % 2}] $flops]
  }
  puts $listing_out [join $fields \t]
}
close $listing_in
close $listing_out
if {$inserted != [llength $eco_registers]} {
  error "eco: $inserted of [llength $eco_registers] new flops found a place in the chain listing"
}

# Places clear of the held wires. The ECO's route keeps every wire that it
# does not reroute, and a new cell put under one shorts to it: a scan flop's
# pins and obstructions cover five of the seven M2 tracks of its row (R23
# found eight shorts on M2 over the two new flops, and their 13 nets, with
# the partners of the spacing markers that their second route left, took the
# ECO from the patch's 36 nets to 52). Each new cell therefore takes the
# nearest free site of its rows at which no M1, V1 or M2 shape of a wire of
# another net comes within spacing of its own shapes on those layers. Wires
# of the nets that the cell connects are routed again and do not count.
# Each signal pin must also keep a way out: an M1 pin a V1 under a free M2
# track with room to leave it on one side, an M2 pin a V2 under a free M3
# track likewise (the first ECO route with clear sites alone left two shorts
# on M2 at the pins of an AO21 under held M2 wires).
set cell_layers {M1 V1 M2}
set index_layers {M1 V1 M2 V2 M3}
# margins in database units, across and along each layer's direction: M1
# runs upright and M2 across, and a line end keeps a track pitch
set layer_margin {M1 {18 36} V1 {36 36} M2 {36 18} V2 {36 36} M3 {18 36}}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set core_y [[$block getCoreArea] yMin]

proc row_index {y} {
  global row_height core_y
  return [expr {int(floor(double($y - $core_y) / $row_height))}]
}

# column of 1 um, for the index of wire shapes
proc x_bin {x} {
  return [expr {int(floor($x / 1000.0))}]
}

# shapes of every wire on the layers that cells and their pins' exits reach,
# by row and column: {layer x1 y1 x2 y2 net}
proc index_wires {block} {
  global index_layers
  set index [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set boxes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
              [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    # patches, which the path iterator leaves out, count from the last point
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1f) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$i + $offset}]}]
      }
    }
    if {[llength $patches]} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
          lassign $point x y
          lassign [lindex $patches 0] dx1 dy1 dx2 dy2
          set patches [lrange $patches 1 end]
          lappend boxes [list [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}]]
        }
      }
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer ni $index_layers} continue
      for {set row [row_index [expr {$y1 - 36}]]} {$row <= [row_index [expr {$y2 + 36}]]} {incr row} {
        for {set bin [x_bin [expr {$x1 - 36}]]} {$bin <= [x_bin [expr {$x2 + 36}]]} {incr bin} {
          dict lappend index $row,$bin [list $layer $x1 $y1 $x2 $y2 $name]
        }
      }
    }
  }
  return $index
}

# cells by row: {x1 x2}
proc index_cells {block} {
  set index [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set row [row_index [$box yMin]]} {$row < [row_index [expr {[$box yMax] - 1}]] + 1} {incr row} {
      dict lappend index $row [list [$box xMin] [$box xMax]]
    }
  }
  return $index
}

# a master's box in a row of the given orientation: {x1 y1 x2 y2}
proc row_box {box height orient} {
  if {$orient eq "MX"} {
    return [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a master's shapes on the cell layers, in a row of the given orientation
proc master_shapes {master orient} {
  global cell_layers
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $cell_layers} continue
    lappend shapes [list $layer {*}[row_box $box $height $orient]]
  }
  return $shapes
}

# ways out of each signal pin, in the row's orientation: for each pin a list
# of alternatives, each a list of boxes that must be clear
proc pin_exits {master orient} {
  set height [$master getHeight]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set exits {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [row_box $box $height $orient] x1 y1 x2 y2
        if {$layer eq "M1"} {
          # V1 on an M2 track (9 + 36k from the row's edge) inside the pin
          for {set x [expr {$x1 + 9}]} {$x <= $x2 - 9} {incr x 18} {
            for {set y 45} {$y <= 225} {incr y 36} {
              if {$y - 9 < $y1 || $y + 9 > $y2} continue
              lappend exits [list [list V1 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] \
                [list M2 [expr {$x - 14}] [expr {$y - 9}] [expr {$x + 150}] [expr {$y + 9}]]]
              lappend exits [list [list V1 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] \
                [list M2 [expr {$x - 150}] [expr {$y - 9}] [expr {$x + 14}] [expr {$y + 9}]]]
            }
          }
        } elseif {$layer eq "M2"} {
          set y [expr {($y1 + $y2) / 2}]
          for {set x [expr {$x1 + 14}]} {$x <= $x2 - 14} {incr x 18} {
            lappend exits [list [list V2 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] \
              [list M3 [expr {$x - 9}] [expr {$y - 14}] [expr {$x + 9}] [expr {$y + 150}]]]
            lappend exits [list [list V2 [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]] \
              [list M3 [expr {$x - 9}] [expr {$y - 150}] [expr {$x + 9}] [expr {$y + 14}]]]
          }
        }
      }
    }
    if {[llength $exits]} {
      lappend pins [list [$mterm getName] $exits]
    }
  }
  return $pins
}

# no held wire on the layer of a box within spacing of it; wires of nets
# listed in nets do not count
proc boxes_clear {x y boxes nets} {
  global wire_index layer_margin
  foreach shape $boxes {
    lassign $shape layer sx1 sy1 sx2 sy2
    lassign [dict get $layer_margin $layer] mx my
    set x1 [expr {$x + $sx1 - $mx}]
    set x2 [expr {$x + $sx2 + $mx}]
    set y1 [expr {$y + $sy1 - $my}]
    set y2 [expr {$y + $sy2 + $my}]
    for {set row [row_index $y1]} {$row <= [row_index $y2]} {incr row} {
      for {set bin [x_bin $x1]} {$bin <= [x_bin $x2]} {incr bin} {
        if {![dict exists $wire_index $row,$bin]} continue
        foreach wire [dict get $wire_index $row,$bin] {
          lassign $wire wlayer wx1 wy1 wx2 wy2 wnet
          if {$wlayer eq $layer && $wx1 < $x2 && $x1 < $wx2 && $wy1 < $y2 && $y1 < $wy2 && ![dict exists $nets $wnet]} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

proc site_is_clear {x y row width shapes exits nets} {
  global cell_index
  if {[dict exists $cell_index $row]} {
    foreach span [dict get $cell_index $row] {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        return 0
      }
    }
  }
  if {![boxes_clear $x $y $shapes $nets]} {
    return 0
  }
  foreach pin $exits {
    set open 0
    foreach exit [lindex $pin 1] {
      if {[boxes_clear $x $y $exit $nets]} {
        set open 1
        break
      }
    }
    if {!$open} {
      return 0
    }
  }
  return 1
}

# the nearest clear site to a wanted lower left corner, within 40 um
proc place_clear {inst want_x want_y} {
  global block cell_index report
  set master [$inst getMaster]
  set width [$master getWidth]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $want_y)}]
    if {$dy <= 40000} {
      lappend rows [list $dy $row]
    }
  }
  set best {}
  set best_cost 1e30
  set forms [dict create]
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {$dy >= $best_cost} break
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set orient [$row getOrient]
    if {![dict exists $forms $orient]} {
      dict set forms $orient [list [master_shapes $master $orient] [pin_exits $master $orient]]
    }
    lassign [dict get $forms $orient] shapes exits
    set index [row_index [$box yMin]]
    set start [expr {[$box xMin] + round(double($want_x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site + $dy < $best_cost && $step * $site <= 40000} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        if {[site_is_clear $x [$box yMin] $index $width $shapes $exits $nets]} {
          set cost [expr {abs($x - $want_x) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x [$box yMin] $orient $index]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clear site within 40 um for [$inst getName]"
  }
  lassign $best x y orient index
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend cell_index $index [list $x [expr {$x + $width}]]
  puts $report [format "placed %s (%s) at %.3f %.3f %s, %.3f um from the wanted place" [$inst getName] \
    [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$best_cost / 1000.0}]]
  return [list $x $y]
}

set wire_index [index_wires $block]
set cell_index [index_cells $block]

# the flops beside their neighbour, then each new gate among the placed cells
# that it connects; a gate that connects only new gates waits for them
set chosen [dict create]
foreach register $eco_registers {
  lassign $register name master neighbour_name
  set location [[$block findInst [db_name $neighbour_name]] getLocation]
  dict set chosen [db_name $name] [place_clear [$block findInst [db_name $name]] {*}$location]
}
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || $inst ni $logic} {
    dict set placed [$inst getName] 1
  }
}
set waiting $logic
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
          lassign [center $cell] cx cy
          incr x $cx
          incr y $cy
          incr count
        }
      }
    }
    if {$count} {
      set master [$inst getMaster]
      dict set chosen [$inst getName] [place_clear $inst [expr {$x / $count - [$master getWidth] / 2}] \
        [expr {$y / $count - [$master getHeight] / 2}]]
      dict set placed [$inst getName] 1
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new gates connect no placed cell"
  }
  set waiting $still
}
legalize_changes $block $before
foreach inst $added {
  if {[$inst getLocation] ne [dict get $chosen [$inst getName]]} {
    error "eco: legalization moved [$inst getName] off its clear site"
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set nets [unroute_changes $block $before]

puts $report "\n[llength $added] cells added, $removed removed, $moved released cells moved, [expr {$nets + [llength $touched]}] nets to route again"
close $report
write_db $build/$::env(OUTPUT)
