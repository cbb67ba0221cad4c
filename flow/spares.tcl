source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/database.tcl

read_db $build/5_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# cluster
# Each kind's inputs go to the tie at which the kit's typical Liberty gives
# it the lower leakage, except the flops, inverters, AO22 and OA22, which
# stay low so that the two ties carry like loads (they leak 107, 4, 9 and
# 12 pW more so).
set suffix _ASAP7_75t_R
set mix {
  SDFHx1 2 INVx1 4 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1
  AO21x1 1 OA21x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 OA22x2 1 AOI22x1 1 OAI22x1 1
  XOR2x2 1 XNOR2x2 1
}
set high_kinds {NOR2x1 NOR3x1 AO21x1 AOI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2}
# checkerboard pitch, within the reach of 19 um less a cluster's spread
set pitch 15.12
# units with a cluster of their own at the middle of their registers: the
# header buffers' pointers and flags, not their data registers in the
# channels
set control_units {
  clock_unit {clock_unit.*}
  link_state {link_state.*}
  config_unit {config_unit.*}
  dn_header_buffer {dn_header_buffer.*ptr* dn_header_buffer.loaded* dn_header_buffer.empty* dn_header_buffer.rd_* dn_header_buffer.wr_addr_q* dn_header_buffer.wr_en_q*}
  up_header_buffer {up_header_buffer.*ptr* up_header_buffer.loaded* up_header_buffer.empty* up_header_buffer.rd_* up_header_buffer.wr_addr_q* up_header_buffer.wr_en_q*}
}
# keep-outs: macro halo, the pin channel west of each macro, and the sites
# under the M5 straps, where the stacks from the rails to M5 stand
set halo 1.08
set channel 10.8
set strap_margin 0.054
# A tie net's load, its pins and the wire of a spanning tree over them,
# stays under 75% of 46.08 fF, the limit of the kit's x1 gates, since the
# tie cells carry no limit of their own.
set tie_share 0.75
set tie_limit 46.08
set wire_cap 0.173

# rows as one line of sites per row height
# Each line is a string with one character a site across the core: 0 free,
# 1 taken, outside a row or kept out.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set sites [expr {($core_ux - $core_lx) / $site_width}]
set levels [expr {($core_uy - $core_ly) / $row_height}]
set line_taken [string repeat 1 $sites]
for {set level 0} {$level < $levels} {incr level} {
  set line($level) $line_taken
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set level [expr {($y - $core_ly) / $row_height}]
  set start [expr {($x - $core_lx) / $site_width}]
  set count [$row getSiteCount]
  set line($level) [string replace $line($level) $start [expr {$start + $count - 1}] [string repeat 0 $count]]
  set orient($level) [$row getOrient]
}
proc take {lx ly ux uy} {
  global line core_lx core_ly site_width row_height sites levels
  set first [expr {max(0, ($ly - $core_ly) / $row_height)}]
  set last [expr {min($levels - 1, ($uy - 1 - $core_ly) / $row_height)}]
  set start [expr {max(0, ($lx - $core_lx) / $site_width)}]
  set end [expr {min($sites - 1, ($ux - 1 - $core_lx) / $site_width)}]
  if {$end < $start} return
  for {set level $first} {$level <= $last} {incr level} {
    set line($level) [string replace $line($level) $start $end [string repeat 1 [expr {$end - $start + 1}]]]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "spares: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - [dbu $halo]}]
  set ly [expr {[$box yMin] - [dbu $halo]}]
  set ux [expr {[$box xMax] + [dbu $halo]}]
  set uy [expr {[$box yMax] + [dbu $halo]}]
  lappend macros [list $lx $ly $ux $uy]
  lappend keepouts [list [expr {$lx - [dbu $channel]}] $ly $lx $uy]
}
foreach box [concat $macros $keepouts] {
  take {*}$box
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
set straps [lsort -unique $straps]
if {![llength $straps]} {
  error "spares: no M5 strap found"
}
foreach strap $straps {
  lassign $strap lx ux
  take [expr {$lx - [dbu $strap_margin]}] $core_ly [expr {$ux + [dbu $strap_margin]}] $core_uy
}

# inside a macro or its halo
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

# inside a macro's pin channel
proc in_channel {x y} {
  foreach box $::keepouts {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}

# length of a minimum spanning tree over points, Manhattan, in dbu
# It is at most one and a half times the shortest tree that a router can
# draw through them, so it bounds a tie net's wire from above.
proc spanning_length {points} {
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  foreach point $left {
    lassign $point x y
    lassign [lindex $points 0] rx ry
    dict set distance $point [expr {abs($x - $rx) + abs($y - $ry)}]
  }
  set total 0
  while {[llength $left]} {
    set best {}
    set best_distance inf
    foreach point $left {
      if {[dict get $distance $point] < $best_distance} {
        set best $point
        set best_distance [dict get $distance $point]
      }
    }
    set total [expr {$total + $best_distance}]
    set left [lsearch -all -inline -not -exact $left $best]
    lassign $best bx by
    foreach point $left {
      lassign $point x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      if {$d < [dict get $distance $point]} {
        dict set distance $point $d
      }
    }
  }
  return $total
}

# nearest free run of sites for a cell whose middle wants to be at x, y
# Returns level and first site, or an empty list.
proc nearest_sites {x y width} {
  global line core_lx core_ly site_width row_height sites levels
  set zeros [string repeat 0 $width]
  set want [expr {round(($x - $core_lx) / double($site_width) - $width / 2.0)}]
  set want [expr {min(max($want, 0), $sites - $width)}]
  set home [expr {int(($y - $core_ly) / $row_height)}]
  set best {}
  set best_cost inf
  for {set step 0} {$step < $levels} {incr step} {
    set near [expr {abs($step * $row_height - (($y - $core_ly) - $home * $row_height - $row_height / 2.0))}]
    set done 1
    foreach level [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {$level < 0 || $level >= $levels} continue
      set dy [expr {abs($core_ly + ($level + 0.5) * $row_height - $y)}]
      if {$dy >= $best_cost} continue
      set done 0
      foreach start [list [string first $zeros $line($level) $want] \
                          [string last $zeros $line($level) [expr {$want + $width - 1}]]] {
        if {$start < 0} continue
        set dx [expr {abs($core_lx + ($start + $width / 2.0) * $site_width - $x)}]
        if {$dx + $dy < $best_cost} {
          set best_cost [expr {$dx + $dy}]
          set best [list $level $start]
        }
      }
    }
    if {$done} break
  }
  return $best
}

# cluster centres
# The corners of the pitch's squares whose index sum is even, a point in a
# macro or a channel moved to the nearest free site; then a centre for each
# sampled point that none reaches; then one at each control unit.
set centres {}
set moved {}
set step [dbu $pitch]
for {set j 0} {$core_ly + $step / 2 + $j * $step < $core_uy} {incr j} {
  for {set i 0} {$core_lx + $step / 2 + $i * $step < $core_ux} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {$core_lx + $step / 2 + $i * $step}]
    set y [expr {$core_ly + $step / 2 + $j * $step}]
    if {![in_macro $x $y] && ![in_channel $x $y]} {
      lappend centres [list $x $y grid]
    } else {
      lappend moved [list $x $y]
    }
  }
}
# A point in a macro or a channel moves to the nearest free site, unless a
# centre already stands within half the pitch of that site.
foreach point $moved {
  set place [nearest_sites {*}$point 1]
  if {![llength $place]} continue
  lassign $place level start
  set x [expr {$core_lx + $start * $site_width}]
  set y [expr {$core_ly + ($level + 0.5) * $row_height}]
  set near 0
  foreach centre $centres {
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $step / 2} {
      set near 1
    }
  }
  if {!$near} {
    lappend centres [list $x $y moved]
  }
}
proc reached {x y} {
  foreach centre $::centres {
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $::step} {
      return 1
    }
  }
  return 0
}
set sample [dbu 2.16]
set samples {}
for {set y [expr {$core_ly + $sample / 2}]} {$y < $core_uy} {incr y $sample} {
  for {set x [expr {$core_lx + $sample / 2}]} {$x < $core_ux} {incr x $sample} {
    if {![in_macro $x $y] && ![in_channel $x $y]} {
      lappend samples [list $x $y]
    }
  }
}
set uncovered [lmap point $samples {
  if {[reached {*}$point]} continue
  set point
}]
# Each point that no centre reaches gets the centre, among the sample points
# within the pitch of it, that reaches the most points still unreached.
proc within {points x y} {
  return [lmap point $points {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) > $::step} continue
    set point
  }]
}
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] ux uy
  set best {}
  set best_count 0
  foreach candidate [within $samples $ux $uy] {
    set count [llength [within $uncovered {*}$candidate]]
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  set place [nearest_sites {*}$best 1]
  if {[llength $place]} {
    lassign $place level start
    set x [expr {$core_lx + $start * $site_width}]
    set y [expr {$core_ly + ($level + 0.5) * $row_height}]
  }
  if {![llength $place] || abs($x - $ux) + abs($y - $uy) > $step} {
    set place [nearest_sites $ux $uy 1]
    if {![llength $place]} {
      error "spares: no free site near [um $ux] [um $uy]"
    }
    lassign $place level start
    set x [expr {$core_lx + $start * $site_width}]
    set y [expr {$core_ly + ($level + 0.5) * $row_height}]
  }
  lappend centres [list $x $y cover]
  set uncovered [lmap point $uncovered {
    lassign $point px py
    if {abs($px - $x) + abs($py - $y) <= $step} continue
    set point
  }]
}
dict for {unit patterns} $control_units {
  set count 0
  set sx 0.0
  set sy 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [is_clock_gate $inst]} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} {
    error "spares: unit $unit has no registers"
  }
  lappend centres [list [expr {round($sx / $count)}] [expr {round($sy / $count)}] $unit]
}

# cells
# The control units' clusters take their sites first, then the grid's.
# Within a cluster the flops, the widest cells, go first; each cell takes
# the free run of sites nearest to the centre, in its row's orientation.
set order [lsort -index 2 -command {apply {{a b} {
  expr {($a in {grid moved cover}) - ($b in {grid moved cover})}
}}} $centres]
set kinds [lsort -command {apply {{a b} {
  set wa [[[ord::get_db] findMaster $a$::suffix] getWidth]
  set wb [[[ord::get_db] findMaster $b$::suffix] getWidth]
  expr {$wa == $wb ? [string compare $a $b] : $wb - $wa}
}}} [dict keys $mix]]
set lo_master [[ord::get_db] findMaster TIELOx1$suffix]
set hi_master [[ord::get_db] findMaster TIEHIx1$suffix]
set report [open $build/5_spares.rpt w]
puts $report [format "%-10s %-18s %9s %9s %6s %8s %9s %9s" cluster kind x y cells "area" "lo_fF" "hi_fF"]
set total_cells 0
set total_area 0.0
set max_tie_share 0.0
set index 0
set untouched {}
proc put_cell {name master x y} {
  global block line site_width core_lx core_ly row_height orient
  set width [expr {[$master getWidth] / $site_width}]
  set place [nearest_sites $x $y $width]
  if {![llength $place]} {
    error "spares: no free sites for $name"
  }
  lassign $place level start
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient($level)
  $inst setLocation [expr {$core_lx + $start * $site_width}] [expr {$core_ly + $level * $row_height}]
  $inst setPlacementStatus FIRM
  set line($level) [string replace $line($level) $start [expr {$start + $width - 1}] [string repeat 1 $width]]
  return $inst
}
foreach centre $order {
  lassign $centre x y origin
  set prefix [format "spare_%02d" $index]
  set cells {}
  foreach kind $kinds {
    for {set n 0} {$n < [dict get $mix $kind]} {incr n} {
      lappend cells [put_cell ${prefix}_${kind}_$n [[ord::get_db] findMaster $kind$suffix] $x $y]
    }
  }
  set lo [put_cell ${prefix}_tielo $lo_master $x $y]
  set hi [put_cell ${prefix}_tiehi $hi_master $x $y]
  set lo_net [odb::dbNet_create $block ${prefix}_lo]
  set hi_net [odb::dbNet_create $block ${prefix}_hi]
  [$lo findITerm L] connect $lo_net
  [$hi findITerm H] connect $hi_net
  set load(lo) 0.0
  set load(hi) 0.0
  set points(lo) [list [lrange [$lo getLocation] 0 1]]
  set points(hi) [list [lrange [$hi getLocation] 0 1]]
  set area 0.0
  foreach inst [concat $cells $lo $hi] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach inst $cells {
    set kind [regsub $suffix [[$inst getMaster] getName] {}]
    set level [expr {$kind in $high_kinds ? "hi" : "lo"}]
    set tie [expr {$level eq "hi" ? $hi : $lo}]
    set net [expr {$level eq "hi" ? $hi_net : $lo_net}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect $net
      lassign [$iterm getAvgXY] ok px py
      lappend points($level) [list $px $py]
      set pin [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      set load($level) [expr {$load($level) + [get_property [get_lib_pins */$pin] capacitance]}]
    }
  }
  foreach level {lo hi} {
    set load($level) [expr {$load($level) + $wire_cap * [um [spanning_length $points($level)]]}]
  }
  # Gates, ties and their nets are left alone by buffering, sizing and
  # repair; the flops are not marked, since the tree builder stops at a
  # marked flop, and nothing times them.
  foreach inst [concat $cells $lo $hi] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      lappend untouched $inst
    }
  }
  lappend untouched $lo_net $hi_net
  foreach level {lo hi} {
    set limit $tie_limit
    if {$load($level) > $tie_share * $limit} {
      error [format "spares: %s's %s tie loads %.1f fF, over %.0f%% of its limit" $prefix $level $load($level) [expr {100 * $tie_share}]]
    }
    set max_tie_share [expr {max($max_tie_share, $load($level) / $limit)}]
  }
  set count [expr {[llength $cells] + 2}]
  puts $report [format "%-10s %-18s %9.3f %9.3f %6d %8.3f %9.1f %9.1f" $prefix $origin [um $x] [um $y] $count $area $load(lo) $load(hi)]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
  incr index
}
# supplies first, since global_connect skips what is marked
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# the block's own cells, taps and spares aside
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts $report [format "\n%d clusters, %d spare cells (ties included), %.1f um2, %.2f%% of the %.1f um2 of standard cells placed" \
  $index $total_cells $total_area [expr {100 * $total_area / $logic_area}] $logic_area]
puts $report [format "largest tie load %.0f%% of %.2f fF" [expr {100 * $max_tie_share}] $tie_limit]
close $report

check_placement -verbose
write_db $build/5_spares.odb

# listing for the picture (make spares-picture): core, macros and spares
set listing [open $build/5_spares.cells w]
puts $listing "core [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]"
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : [string match spare_* [$inst getName]] ? "spare" : ""}]
  if {$kind eq ""} continue
  set box [$inst getBBox]
  puts $listing "$kind [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $listing
