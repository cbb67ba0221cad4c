source [file dirname [info script]]/database.tcl

# cells before an edit, by name: master, location and placement status
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

# cell family of a master, without its threshold voltage
# The kit's LVT, RVT and SLVT cells of one family share footprint and pins,
# so a swap between them moves no cell and changes no wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

# legalization of new and resized cells alone
proc legalize_changes {block before} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] \
        && [footprint [lindex [dict get $before [$inst getName]] 0]] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
    }
  }
  check_placement
}

# wires of the nets on new, resized or moved cells
# They are routed again in the ECO's last session; a swap of threshold
# voltage alone keeps them. Returns the number of nets.
proc unroute_changes {block before} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[footprint $master] eq [footprint [[$inst getMaster] getName]] \
          && $location eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

# signal nets with two pins or more and no wire
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# routed checkpoint with sign-off's parasitics at the session's one corner
# Read in sign-off's order: parasitics, constraints, parasitics again. The
# port budgets count from a reference register that at_mean_arrival picks
# while the constraints are read, from the arrivals of that moment at the
# corners loaded. Sign-off picks it one corner a session with its parasitics
# read; a session that read the constraints first, or loaded two corners,
# timed the scan inputs against another register (R10: the ECO read its
# worst shift-mode hold at FF as +4.2 ps, where sign-off read -1.0 ps at
# scan_in[3]).
# With ungate set, the clock gates' test enables are held at 0 before the
# constraints are read: OpenSTA passes no edge through a gate whose test
# enable is at 1, and the registers behind the gates would be left out of
# the mean arrival, which sign-off counts them in (R10's layout: the shift
# session then picked tp_tx.control_credits[0]_reg, and read +8.3 ps at
# scan_in[3]; with the gates clocked it picked sign-off's register and read
# -0.99 ps, as sign-off did).
proc load_routed {checkpoint {ungate 0}} {
  global corners
  if {[llength $corners] != 1} {
    error "load_routed: one corner a session, not $corners"
  }
  set spef $::env(SPEF_DIR)/[string toupper $corners].spef
  if {![file exists $spef]} {
    error "load_routed: $spef is missing, so sign-off has not extracted this layout"
  }
  set ::clock_tree_built 1
  load_design $checkpoint $spef $ungate
}

# the same cell at the next faster threshold voltage, or "" at the fastest
proc faster_twin {master} {
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin] \
      || [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# the clock cells of a register's gated branch, nearest first: its clock
# buffers up to and including the clock gate that drives them. A register
# that no gate clocks gets none, since the buffers above it belong to the
# tree that most registers share. The tree's buffers are built in SLVT
# (R10's gated branch at encap.fifo_rows[3][116]_reg: three BUFx16f SLVT),
# so the gate, RVT from synthesis, is the usual candidate.
proc branch_cells {inst} {
  set cells {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [llength $cells] < 8} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [driver $net]
    if {$driver eq "NULL"} break
    if {[is_clock_gate $driver]} {
      return [linsert $cells end $driver]
    } elseif {[is_buffer $driver]} {
      lappend cells $driver
      set iterm [$driver findITerm A]
    } else {
      break
    }
  }
  return {}
}

proc hold_slack_at {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path_end eq ""} {
    return 1e30
  }
  return [get_property $path_end slack]
}

proc hold_misses {margin} {
  return [llength [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1]]
}

# Hold misses below margin (ps) are first met on the capture side: the cells
# of the capturing register's own clock branch are taken to their faster
# threshold twin, one step at a time. A swap keeps its footprint, pins and
# wires, so nothing is routed again, where a hold buffer needs a route of
# its nets and is timed with their wires only by sign-off. The capture clock
# then arrives earlier at every register of that branch, which also moves
# the paths that they launch; a swap stays only if the endpoint gains, no
# endpoint joins the misses and the worst hold slack does not fall. What is
# left goes to repair_timing. Returns the number of swaps kept. An undone
# swap restores the timing, so the miss count and the worst slack are
# counted again only after a kept one.
proc speed_capture_branches {block margin report} {
  set kept 0
  set misses [hold_misses $margin]
  set worst [worst_slack -min]
  # A swap leaves earlier path ends dangling (an assertion in OpenSTA's
  # property lookup, run R28), so their endpoints are taken first.
  set pins [lmap path_end [find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1] {get_property $path_end endpoint}]
  foreach pin $pins {
    set name [get_full_name $pin]
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    if {$iterm eq "NULL"} continue
    set slack [hold_slack_at $pin]
    foreach cell [branch_cells [$iterm getInst]] {
      while {$slack < $margin} {
        set master [[$cell getMaster] getName]
        set twin [faster_twin $master]
        if {$twin eq ""} break
        $cell swapMaster [[ord::get_db] findMaster $twin]
        set new_slack [hold_slack_at $pin]
        set new_misses [hold_misses $margin]
        set new_worst [worst_slack -min]
        if {$new_slack > $slack && $new_misses <= $misses && $new_worst >= $worst} {
          puts $report [format "  %s: %s from %s to %s, hold %.2f -> %.2f ps" \
            $name [$cell getName] $master $twin $slack $new_slack]
          set slack $new_slack
          set misses $new_misses
          set worst $new_worst
          incr kept
        } else {
          $cell swapMaster [[ord::get_db] findMaster $master]
          puts $report [format "  %s: %s to %s undone (hold %.2f -> %.2f ps, misses %d -> %d, worst %.2f -> %.2f ps)" \
            $name [$cell getName] $twin $slack $new_slack $misses $new_misses $worst $new_worst]
          break
        }
      }
    }
  }
  return $kept
}

# box {x1 y1 x2 y2} around the cells and ports of the given nets
# The ECO route's window and the spacing check's area both start from it.
proc net_extent {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a second buffer for a net whose far pins miss a slew limit
# It is driven from the same net as the net's own buffer and placed among
# the pins over the limit and the loads nearer to them than to the buffer;
# those loads move to it. Returns what moved, or "" for a net that no buffer
# drives.
proc split_net {block net pins cell_prefix net_prefix sig_type} {
  set driver [driver $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return ""
  }
  set home [center $driver]
  set far [lmap iterm $pins {center [$iterm getInst]}]
  set moving {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set here [center [$iterm getInst]]
    set nearest [tcl::mathfunc::min {*}[lmap point $far {distance $here $point}]]
    if {$nearest < [distance $here $home]} {
      lappend moving $iterm
    }
  }
  set index 0
  while {[$block findInst ${cell_prefix}_$index] ne "NULL" || [$block findNet ${net_prefix}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] ${cell_prefix}_$index]
  set new_net [odb::dbNet_create $block ${net_prefix}_$index]
  $new_net setSigType $sig_type
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  set x 0
  set y 0
  foreach iterm $moving {
    lassign [center [$iterm getInst]] px py
    incr x $px
    incr y $py
    $iterm disconnect
    $iterm connect $new_net
  }
  set box [$driver getBBox]
  $buffer setLocation [expr {$x / [llength $moving] - [$box getDX] / 2}] \
    [expr {$y / [llength $moving] - [$box getDY] / 2}]
  $buffer setPlacementStatus PLACED
  # the old wire still reaches the moved pins
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return "[llength $moving] of [expr {[llength [$net getITerms]] - 1 + [llength $moving]}] loads to ${cell_prefix}_$index"
}
