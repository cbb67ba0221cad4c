set_thread_count 6
set build $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc judge {name passed text} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    lappend ::failures $name
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die [$block getDieArea]

# utilization and aspect at the floorplan
# Instances of the synthesized netlist and the macros over the core, taps aside.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
judge utilization [expr {abs($utilization - 54.0) <= 1.5}] [format "%.1f%% of the core at the floorplan (54 +/- 1.5)" $utilization]
set aspect [expr {$core_width / $core_height}]
judge aspect [expr {abs($aspect - 1.6) <= 0.03}] [format "%.3f (1.6 +/- 0.03), core %.2f x %.2f um" $aspect $core_width $core_height]

# macros
set macros {}
set counts [dict create fakeregfile_128x64 0 fakeregfile_32x46 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr counts [[$inst getMaster] getName]
  }
}
judge macro_count [expr {[llength $macros] == 16 && [dict get $counts fakeregfile_128x64] == 8 && \
  [dict get $counts fakeregfile_32x46] == 8}] "[llength $macros] macros: $counts"

set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
judge macro_orientation [expr {![llength $wrong]}] "every macro R0 and fixed, pins to the west [join $wrong {, }]"

proc box {inst} {
  set bounds [$inst getBBox]
  return [list [microns [$bounds xMin]] [microns [$bounds yMin]] [microns [$bounds xMax]] [microns [$bounds yMax]]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set wrong {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 < $core_lx || $y0 < $core_ly || $x1 > $core_ux || $y1 > $core_uy} {
    lappend wrong "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [box $inst] [box $other]]} {
      lappend wrong "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge macro_legal [expr {![llength $wrong]}] "inside the core, no overlaps [join [lrange $wrong 0 3] {, }]"

# macro rows
# Downstream macros are written on CLK_PB and stand against the north edge,
# upstream macros are read on it and stand against the south edge.
set row_height 33.6
set wrong {}
set north_bottom $core_uy
set south_top $core_ly
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set written [[[$inst findITerm wclk] getNet] getName]
  set read [[[$inst findITerm rclk] getNet] getName]
  if {$written eq "clk_pb"} {
    set north_bottom [expr {min($north_bottom, $y0)}]
    if {$y0 < $core_uy - $row_height - 0.001} {
      lappend wrong "[$inst getName] below the north row"
    }
  } elseif {$read eq "clk_pb"} {
    set south_top [expr {max($south_top, $y1)}]
    if {$y1 > $core_ly + $row_height + 0.001} {
      lappend wrong "[$inst getName] above the south row"
    }
  } else {
    lappend wrong "[$inst getName] on neither side of CLK_PB"
  }
}
judge macro_rows [expr {![llength $wrong]}] "downstream north, upstream south [join [lrange $wrong 0 3] {, }]"
set middle_band [expr {($north_bottom - $south_top) / $core_height}]
judge middle_band [expr {$middle_band >= 0.25}] [format "%.0f%% of the core height free of macros (at least 25%%)" [expr {100 * $middle_band}]]

# keep-outs
# Every macro keeps a halo free of cells and a channel of rows on its west side.
set halo 1.08
set channel 10.0
set wrong {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set west [list [expr {$x0 - $halo - $channel}] $y0 [expr {$x0 - $halo}] $y1]
  if {[lindex $west 0] < $core_lx} {
    lappend wrong "[$inst getName] has no channel inside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $west [box $other]]} {
      lappend wrong "[$inst getName] channel blocked by [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell [box $inst]
  foreach macro $macros {
    lassign [box $macro] x0 y0 x1 y1
    if {[overlap $cell [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      lappend wrong "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
judge macro_keepout [expr {![llength $wrong]}] "halo $halo um, west channel $channel um [join [lrange $wrong 0 3] {, }]"

# south gap
set middle_x [expr {($core_lx + $core_ux) / 2.0}]
set gap [list [expr {$middle_x - 5.0}] $core_ly [expr {$middle_x + 5.0}] [expr {$core_ly + $row_height}]]
set blocked {}
foreach inst $macros {
  if {[overlap $gap [box $inst]]} {
    lappend blocked [$inst getName]
  }
}
judge south_gap [expr {![llength $blocked]}] "no macro within 5 um of the middle of the south edge $blocked"

# pin sides
set middle_y [expr {($core_ly + $core_uy) / 2.0}]
set band [expr {0.1 * $core_height}]
set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set rules {
  tp_rx_*  west  {$y >= $middle_y}
  tp_tx_*  west  {$y <= $middle_y}
  hub_dn_* east  {$y >= $middle_y}
  hub_up_* east  {$y <= $middle_y}
  sb_*     east  {abs($y - $middle_y) <= $band}
  clk_tp   south {[in_gap $x]}
  scan_clk south {[in_gap $x]}
  div_sync south {[in_gap $x]}
  rst_*    south {[in_gap $x]}
  scan_*   south {[in_gap $x]}
}
# South pins stay in the middle third of the edge and clear of the south macro row.
proc in_gap {x} {
  if {abs($x - $::middle_x) > $::core_width / 6} {
    return 0
  }
  foreach inst $::macros {
    lassign [box $inst] x0 y0 x1 y1
    if {$y0 < $::core_ly + $::row_height && $x > $x0 - $::halo && $x < $x1 + $::halo} {
      return 0
    }
  }
  return 1
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bounds [$bterm getBBox]
  set x [expr {([microns [$bounds xMin]] + [microns [$bounds xMax]]) / 2.0}]
  set y [expr {([microns [$bounds yMin]] + [microns [$bounds yMax]]) / 2.0}]
  set edge [expr {$x <= $die_lx + 0.1 ? "west" : $x >= $die_ux - 0.1 ? "east" : $y <= $die_ly + 0.1 ? "south" : $y >= $die_uy - 0.1 ? "north" : "inside"}]
  set matched 0
  foreach {pattern side where} $rules {
    if {[string match $pattern $name]} {
      set matched 1
      if {$edge ne $side || ![expr $where]} {
        lappend wrong "$name on the $edge edge at ([format %.1f $x], [format %.1f $y])"
      }
      break
    }
  }
  if {!$matched} {
    lappend wrong "$name has no side"
  }
  incr pins
}
judge pin_sides [expr {![llength $wrong]}] "$pins pins [join [lrange $wrong 0 3] {, }]"

# routing layers
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set wrong {}
if {[$block getMaxRoutingLayer] > $top_layer} {
  lappend wrong "signal routing up to level [$block getMaxRoutingLayer]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        lappend wrong "[$bterm getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
        lappend wrong "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
judge routing_layers [expr {![llength [lsort -unique $wrong]]}] "signals, pins and straps on M1 to M7 [join [lrange [lsort -unique $wrong] 0 3] {, }]"

# scan flops and enables
# Every flop but the synchronizers' first stages is a scan flop whose SE comes
# from scan_en through buffers only, and so is every register-bank clock gate.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    if {![string match {BUF*} [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return unconnected
}
set scan_flops 0
set wrong {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {SDF*} $master]} {
    incr scan_flops
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
      lappend wrong "[$inst getName] SE from [source_of [$inst findITerm SE]]"
    }
  } elseif {[string match {DFFASRHQN*} $master]} {
    set clear [source_of [$inst findITerm RESETN]]
    set preset [source_of [$inst findITerm SETN]]
    if {![string match {rst_*_n} $clear] && ![string match {rst_*_n} $preset]} {
      lappend wrong "[$inst getName] is cleared or set by $clear and $preset, not by a reset pin"
    }
  } elseif {[string match {DFF*} $master]} {
    lappend wrong "[$inst getName] is a $master"
  } elseif {[string match {ICG*} $master]} {
    set enable [source_of [$inst findITerm SE]]
    if {$enable ni {scan_en scan_mode}} {
      lappend wrong "[$inst getName] test enable from $enable"
    }
  }
}
judge scan_flops [expr {$scan_flops > 0 && ![llength $wrong]}] "$scan_flops scan flops [join [lrange $wrong 0 3] {, }]"

if {[llength $failures]} {
  error "check_floorplan: [llength $failures] checks failed: $failures"
}
