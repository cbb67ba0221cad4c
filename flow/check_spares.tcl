set_thread_count 6
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "5_spares"}]
read_db $build/$database.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc judge {name passed text} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    lappend ::failures $name
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the specification's figures, written apart from the spare stage
set suffix _ASAP7_75t_R
set mix {
  SDFHx1 2 INVx1 4 BUFx2 1 NAND2x1 2 NOR2x1 2 NAND3x1 1 NOR3x1 1
  AO21x1 1 OA21x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 OA22x2 1 AOI22x1 1 OAI22x1 1
  XOR2x2 1 XNOR2x2 1 TIELOx1 1 TIEHIx1 1
}
set high_kinds {NOR2x1 NOR3x1 AO21x1 AOI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2}
set reach 19.0
set control_units {
  clock_unit {clock_unit.*}
  link_state {link_state.*}
  config_unit {config_unit.*}
  dn_header_buffer {dn_header_buffer.*ptr* dn_header_buffer.loaded* dn_header_buffer.empty* dn_header_buffer.rd_* dn_header_buffer.wr_addr_q* dn_header_buffer.wr_en_q*}
  up_header_buffer {up_header_buffer.*ptr* up_header_buffer.loaded* up_header_buffer.empty* up_header_buffer.rd_* up_header_buffer.wr_addr_q* up_header_buffer.wr_en_q*}
}
set halo 1.08
set channel 10.8
set strap_margin 0.054
set area_share {1.0 3.0}
# release 1.1's fix as ABC maps it onto the spare kinds, within reach of the
# register that it mends (Specification, section Spare cells)
set fix_register clock_unit.idle_next_reg
set fix_needs {SDFHx1 2 INVx1 3 NAND2x1 3 NOR2x1 4 NAND3x1 2 NOR3x1 2 AO21x1 1 OA21x2 1}

# spares by cluster
set spares {}
set clusters [dict create]
set wrong_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_[0-9]+)_(.+)$} $name -> cluster rest]} {
    lappend wrong_names $name
    continue
  }
  set kind [regsub $suffix [[$inst getMaster] getName] {}]
  lappend spares $inst
  dict lappend clusters $cluster $inst
}
judge spare_names [expr {[llength $spares] > 0 && ![llength $wrong_names]}] \
  "[llength $spares] cells named spare_NN_* [join [lrange $wrong_names 0 3] {, }]"

# count and mix
set wrong {}
set total_area 0.0
dict for {cluster cells} $clusters {
  set counts [dict create]
  foreach inst $cells {
    set master [$inst getMaster]
    dict incr counts [regsub $suffix [$master getName] {}]
    set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  foreach kind [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
    set want [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$want != $have} {
      lappend wrong "$cluster $kind $have (specified $want)"
    }
  }
}
set per_cluster [tcl::mathop::+ {*}[dict values $mix]]
judge spare_mix [expr {[dict size $clusters] > 0 && ![llength $wrong]}] \
  "[dict size $clusters] clusters of $per_cluster cells [join [lrange $wrong 0 3] {, }]"

# area share of the block's own cells, taps, fill and spares aside
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set share [expr {100.0 * $total_area / $logic_area}]
judge spare_area [expr {$share >= [lindex $area_share 0] && $share <= [lindex $area_share 1]}] \
  [format "%.1f um2, %.2f%% of %.1f um2 of standard cells (%s to %s%%)" $total_area $share $logic_area {*}$area_share]

# ties and open outputs
# Each cluster has one low and one high tie cell, whose nets reach only its
# own cluster's inputs, each input on the level that its kind takes, and no
# spare output is connected.
set wrong {}
dict for {cluster cells} $clusters {
  foreach inst $cells {
    set kind [regsub $suffix [[$inst getMaster] getName] {}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set level [expr {$kind in $high_kinds ? "hi" : "lo"}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_$level"} {
          lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set tie [expr {$kind eq "TIELOx1" ? "${cluster}_lo" : $kind eq "TIEHIx1" ? "${cluster}_hi" : ""}]
        if {$tie eq "" && $net ne "NULL"} {
          lappend wrong "[$inst getName] output on [$net getName]"
        } elseif {$tie ne "" && ($net eq "NULL" || [$net getName] ne $tie)} {
          lappend wrong "[$inst getName] does not drive $tie"
        }
      }
    }
  }
  foreach level {lo hi} {
    set net [$block findNet ${cluster}_$level]
    if {$net eq "NULL"} {
      lappend wrong "no net ${cluster}_$level"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match ${cluster}_* [[$iterm getInst] getName]]} {
        lappend wrong "${cluster}_$level reaches [[$iterm getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend wrong "${cluster}_$level reaches a port"
    }
  }
}
judge spare_ties [expr {![llength $wrong]}] "inputs tied by level in their own cluster, outputs open [join [lrange $wrong 0 3] {, }]"

# marks
# Every spare is fixed; gates, ties and tie nets are do-not-touch, flops
# are not (the tree builder stops at a marked flop).
set wrong {}
foreach inst $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] [$inst getPlacementStatus]"
  }
  set flop [string match SDFH* [[$inst getMaster] getName]]
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend wrong "[$inst getName] not do-not-touch"
  }
}
dict for {cluster cells} $clusters {
  foreach level {lo hi} {
    set net [$block findNet ${cluster}_$level]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend wrong "${cluster}_$level not do-not-touch"
    }
  }
}
judge spare_marks [expr {![llength $wrong]}] "fixed, gates and ties do-not-touch [join [lrange $wrong 0 3] {, }]"

# keep-outs: macro halos, the pin channels west of the macros, and the sites
# under the M5 straps
set macros {}
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - [dbu $halo]}]
  set ly [expr {[$box yMin] - [dbu $halo]}]
  set ux [expr {[$box xMax] + [dbu $halo]}]
  set uy [expr {[$box yMax] + [dbu $halo]}]
  lappend macros [list $lx $ly $ux $uy]
  lappend channels [list [expr {$lx - [dbu $channel]}] $ly $lx $uy]
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {[$sbox xMin] - [dbu $strap_margin]}] [expr {[$sbox xMax] + [dbu $strap_margin]}]]
    }
  }
}
set straps [lsort -unique $straps]
set wrong {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach area [concat $macros $channels] {
    lassign $area lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      lappend wrong "[$inst getName] in a macro's halo or channel"
    }
  }
  foreach strap $straps {
    lassign $strap lx ux
    if {[$box xMin] < $ux && [$box xMax] > $lx} {
      lappend wrong "[$inst getName] under an M5 strap"
    }
  }
}
judge spare_keepouts [expr {[llength $straps] > 0 && ![llength $wrong]}] \
  "none in halos, channels or under the [llength $straps] M5 straps [join [lrange $wrong 0 3] {, }]"

# reach
# Every point of the core outside the macros, their halos and channels,
# sampled every 2.16 um, lies within the reach of a spare of every kind
# (tie cells aside).
set positions [dict create]
foreach inst $spares {
  dict lappend positions [regsub $suffix [[$inst getMaster] getName] {}] [middle $inst]
}
proc nearest {points x y} {
  set best inf
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}
proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set sample [dbu 2.16]
set worst 0
set worst_at {}
set points 0
for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
  for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
    if {[inside $macros $x $y] || [inside $channels $x $y]} continue
    incr points
    dict for {kind list} $positions {
      if {[string match TIE* $kind]} continue
      set distance [nearest $list $x $y]
      if {$distance > $worst} {
        set worst $distance
        set worst_at [format "%s at %.1f %.1f" $kind [um $x] [um $y]]
      }
    }
  }
}
judge spare_reach [expr {[dict size $positions] > 0 && [um $worst] <= $reach}] \
  [format "every kind within %.2f um of %d points (at most %.1f), farthest %s" [um $worst] $points $reach $worst_at]

# control units: within reach of the middle of each unit's registers, at
# least two clusters' worth of every kind
set wrong {}
dict for {unit patterns} $control_units {
  set count 0
  set sx 0.0
  set sy 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    lassign [middle $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} {
    lappend wrong "$unit has no registers"
    continue
  }
  set ux [expr {$sx / $count}]
  set uy [expr {$sy / $count}]
  dict for {kind want} $mix {
    if {[string match TIE* $kind]} continue
    set have 0
    foreach point [dict get $positions $kind] {
      lassign $point px py
      if {abs($px - $ux) + abs($py - $uy) <= [dbu $reach]} {
        incr have
      }
    }
    if {$have < 2 * $want} {
      lappend wrong "$unit $kind $have (at least [expr {2 * $want}])"
    }
  }
}
judge spare_control [expr {![llength $wrong]}] "two clusters' worth within reach of each control unit [join [lrange $wrong 0 3] {, }]"

# release 1.1's fix
set inst [$block findInst $fix_register]
set wrong {}
if {$inst eq "NULL"} {
  lappend wrong "no $fix_register"
} else {
  lassign [middle $inst] rx ry
  dict for {kind want} $fix_needs {
    set have 0
    foreach point [dict get $positions $kind] {
      lassign $point px py
      if {abs($px - $rx) + abs($py - $ry) <= [dbu $reach]} {
        incr have
      }
    }
    if {$have < $want} {
      lappend wrong "$kind $have (needs $want)"
    }
  }
}
judge spare_fix_reach [expr {![llength $wrong]}] "release 1.1's fix within reach of $fix_register [join $wrong {, }]"

# scan chains and clock trees: every spare flop's clock, scan input and scan
# enable are on its cluster's low tie (above), so none is in a chain or a tree

if {[llength $failures]} {
  puts "SPARES FAIL: [join $failures {, }]"
  exit 1
}
puts "SPARES PASS"
