source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/database.tcl

load_design $build/5_spares.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock root
# From clk_tp the walk follows the multiplexer's gates to the first net with
# several loads. Its loads are the free-running buffer and the three root
# gates. The scan_clk side of the multiplexer joins the same cells.
set root_cells {}
set net [[$block findBTerm clk_tp] getNet]
while {[llength [loads $net]] == 1} {
  set inst [[lindex [loads $net] 0] getInst]
  lappend root_cells $inst
  set net [output_net $inst]
}
set root_net $net
set branch_cells [lmap iterm [loads $root_net] {$iterm getInst}]
if {[llength $branch_cells] != 4} {
  error "cts: the clock root [$root_net getName] has [llength $branch_cells] loads, not the four branches"
}
set net [[$block findBTerm scan_clk] getNet]
while {[llength [loads $net]] == 1} {
  set inst [[lindex [loads $net] 0] getInst]
  if {$inst in $root_cells} break
  lappend root_cells $inst
  set net [output_net $inst]
}

# root at the middle of the south edge
# The multiplexer takes the first row and the branches the second, side by
# side, so that the four trees start from one point.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach cells [list $root_cells $branch_cells] row {0 1} {
  set width [tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]]
  set x [expr {$middle - $width / 2}]
  set y [expr {[$core yMin] + $row * $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# The root cells' delay is part of every branch's latency, so they are taken
# in SLVT like the trees, and the branch cells are sized to drive the trees'
# root buffers.
foreach inst $root_cells {
  regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL name
  $inst swapMaster [[ord::get_db] findMaster $name]
}
foreach inst $branch_cells {
  set name [expr {[is_clock_gate $inst] ? "ICGx5_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
  $inst swapMaster [[ord::get_db] findMaster $name]
}
detailed_placement
foreach inst [concat $root_cells $branch_cells] {
  $inst setPlacementStatus FIRM
}

# macro clock pins off the tree
# The register files take their clock pins back after the trees are built,
# through trunks of their own that are timed for the macros' hold margin.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# trees
# The tree builder balances each clock's gated branches against its
# registers, but takes the CLK_PB and CLK_LL root gates for gates of CLK_TP
# and delays them by the depth of the CLK_TP tree. Whatever it puts between
# the multiplexer and the four branch cells is taken out again, since the
# branches are balanced at their roots below.
estimate_parasitics -placement
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $tree_cells
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_cells \
  -sink_clustering_enable

set stripped 0
set upstream {}
foreach inst $branch_cells {
  set pin [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  set net [$pin getNet]
  while {$net ne $root_net} {
    set source [driver $net]
    if {![is_buffer $source]} {
      error "cts: [$inst getName] is fed through [$source getName]"
    }
    if {$source ni $upstream} {
      lappend upstream $source
    }
    set net [[$source findITerm A] getNet]
  }
  $pin disconnect
  $pin connect $root_net
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst $upstream {
    set net [output_net $inst]
    if {[llength [loads $net]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set upstream [lsearch -all -inline -not -exact $upstream $inst]
    incr stripped
    set growing 1
  }
}
puts "cts: $stripped buffers taken out ahead of the branch cells"

# leaf buffers over their registers
# The tree builder leaves some leaf buffers at its taps, up to 60 um from the
# registers they drive, and such a leaf wire broke the 60 ps clock slew at TT
# once routed. A leaf buffer more than 10 um from the middle of its sinks is
# moved there.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [output_net $inst] eq "NULL"} continue
  set sinks [loads [output_net $inst]]
  set leaf [expr {[llength $sinks] > 0}]
  set x 0
  set y 0
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {[is_buffer $sink] || [is_clock_gate $sink]} {
      set leaf 0
      break
    }
    set box [$sink getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf} continue
  set box [$inst getBBox]
  set x [expr {$x / [llength $sinks] - [$box getDX] / 2}]
  set y [expr {$y / [llength $sinks] - [$box getDY] / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= 10 * $dbu} continue
  $inst setLocation $x $y
  incr moved
}
puts "cts: $moved leaf buffers moved to their registers"
detailed_placement

# scan chains in tree order
# Each chain keeps its flops and ports, but its flops are ordered again depth
# first through the tree, nearest subtree first, so that neighbours share a
# leaf where they can. A link between two leaves needed a hold buffer at the
# fast corner in most cases, and a link within one leaf never did. A chain
# stays inside one root branch, so it needs no lockup latch.
proc clock_parent {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return [driver [$pin getNet]]
}

proc chain_wire {flops start} {
  global dbu
  set wire 0.0
  set point $start
  foreach inst $flops {
    set next [center $inst]
    set wire [expr {$wire + (abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])) / double($dbu)}]
    set point $next
  }
  return $wire
}

# middle and flop count of a subtree, as far as the chain reaches
proc subtree_center {node} {
  global children weights
  if {![dict exists $weights $node]} {
    if {[dict exists $children $node]} {
      set x 0
      set y 0
      set count 0
      foreach child [dict get $children $node] {
        lassign [subtree_center $child] child_x child_y weight
        incr x [expr {$child_x * $weight}]
        incr y [expr {$child_y * $weight}]
        incr count $weight
      }
      dict set weights $node [list [expr {$x / $count}] [expr {$y / $count}] $count]
    } else {
      dict set weights $node [concat [center $node] 1]
    }
  }
  return [dict get $weights $node]
}

proc tree_order {node point_name} {
  global children
  upvar $point_name point
  if {![dict exists $children $node]} {
    set point [center $node]
    return [list $node]
  }
  set pending [dict get $children $node]
  set order {}
  while {[llength $pending]} {
    set nearest ""
    foreach child $pending {
      lassign [subtree_center $child] x y
      set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} {
        set nearest [list $child $gap]
      }
    }
    set child [lindex $nearest 0]
    set pending [lsearch -all -inline -not -exact $pending $child]
    lappend order {*}[tree_order $child point]
  }
  return $order
}

set listing [open $build/6_1_cts.chains w]
puts $listing "chain\tclock\tlength\tinverted\tflops"
set wire_before 0.0
set wire_after 0.0
set changes_before 0
set changes_after 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set in_gate [$block findInst scan_in_gate_$index]
  set out_gate [$block findInst scan_out_gate_$index]
  set first_net [output_net $in_gate]
  set flops {}
  set net $first_net
  while 1 {
    set next [lmap iterm [loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] eq $out_gate} { $iterm getInst } else continue
    }]
    if {[llength $next] != 1} {
      error "cts: chain $index branches or breaks at net [$net getName]"
    }
    if {[lindex $next 0] eq $out_gate} break
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }

  set children [dict create]
  set weights [dict create]
  set root ""
  foreach inst $flops {
    set node $inst
    while {$node ni $branch_cells} {
      set parent [clock_parent $node]
      set known [dict exists $children $parent]
      dict lappend children $parent $node
      if {$known} break
      set node $parent
    }
    if {$node in $branch_cells} {
      if {$root ne "" && $node ne $root} {
        error "cts: chain $index spans the branches [$root getName] and [$node getName]"
      }
      set root $node
    }
  }
  set start [lrange [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] 1 2]
  set point $start
  set order [tree_order $root point]
  if {[llength $order] != [llength $flops]} {
    error "cts: chain $index orders [llength $order] of [llength $flops] flops"
  }

  foreach sequence [list $flops $order] count {changes_before changes_after} {
    for {set position 1} {$position < [llength $sequence]} {incr position} {
      if {[clock_parent [lindex $sequence $position]] ne [clock_parent [lindex $sequence $position-1]]} {
        incr $count
      }
    }
  }
  set wire_before [expr {$wire_before + [chain_wire $flops $start]}]
  set wire_after [expr {$wire_after + [chain_wire $order $start]}]

  set previous $first_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [$out_gate findITerm A]
  $last disconnect
  $last connect $previous

  puts $listing [join [list $index [[output_net $root] getName] [llength $order] [expr {[llength $order] % 2}] \
    [lmap inst $order {$inst getName}]] "\t"]
}
close $listing
set chain_summary [format "scan chains: %d leaf changes before, %d after; wire %.0f um before, %.0f um after" \
  $changes_before $changes_after $wire_before $wire_after]
puts "cts: $chain_summary"

# timing with the tree
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc constraints/u3a.func.sdc
estimate_parasitics -placement

proc arrival {pin} {
  set times [dict values [lindex [dict values [clock_arrivals $pin]] 0]]
  if {![llength $times]} {
    error "cts: no clock reaches [sta::get_full_name $pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}

proc db_arrival {iterm} {
  return [arrival [sta_pin $iterm]]
}

# register clock pins below a net, through buffers and gates
proc register_pins {net} {
  set pins {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_clock_gate $inst] || [is_buffer $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend pins {*}[register_pins $out]
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  return [mean [lmap iterm $iterms {db_arrival $iterm}]]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

set balance_cell BUFx4_ASAP7_75t_SL

# a buffer between a net and some of its loads
# New nets take their cell's name with _net, since a gate-level simulator
# refuses a net and an instance of one name.
proc add_buffer {iterms net name point} {
  global balance_cell
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] $name]
  set wire [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $wire
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $wire
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  return $buffer
}

# branch latencies
# The branches are brought to the latest one's mean by buffers at their
# roots, where they all start from one point.
set roots [dict create]
foreach inst $branch_cells {
  dict set roots [$inst getName] [output_net $inst]
}

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Balance buffers of an earlier pass are taken out first, so that the target
# is the latest branch's own latency and never an earlier overshoot.
proc balance_branches {} {
  global roots block balance_buffers
  foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} {
      remove_buffer $inst
    }
  }
  estimate_parasitics -placement
  set latencies [dict map {name net} $roots {mean_arrival [register_pins $net]}]
  set common [tcl::mathfunc::max {*}[dict values $latencies]]
  dict for {name net} $roots {
    set inst [$block findInst $name]
    set latency [dict get $latencies $name]
    set added {}
    while {$common - $latency > 10.0 && [llength $added] < 12} {
      set count [expr {max(1, int(($common - $latency) / 30.0))}]
      for {set step 0} {$step < $count} {incr step} {
        lappend added [add_buffer [loads $net] $net "clock_balance_$balance_buffers" [$inst getLocation]]
        incr balance_buffers
      }
      estimate_parasitics -placement
      set latency [mean_arrival [register_pins $net]]
    }
    if {[llength $added] && $latency - $common > 10.0} {
      remove_buffer [lindex $added end]
      estimate_parasitics -placement
      set latency [mean_arrival [register_pins $net]]
    }
    dict set latencies $name $latency
  }
  set count [llength [lmap inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]]} { set inst } else continue
  }]]
  puts [format "cts: common latency %.1f ps, %d balance buffers" $common $count]
  dict for {name latency} $latencies {
    puts [format "cts:   %-40s %6.1f ps" $name $latency]
  }
  return $common
}
set balance_buffers 0
set common [balance_branches]

# register file clock pins
# The register files of one buffer share a macro gate on their CLK_LL side and
# sit side by side, so each buffer's pins are served as one group from each
# side. A group's gate or hub stands at the middle of the group and drives
# one buffer a pin. The pins are to arrive 34 ps ahead of the common latency
# at this corner, for the macros' hold time. More would break the 80 ps skew
# across crossing registers and macro pins once the trunks' settling step and
# the extracted layout are allowed for.
set macro_lead 34.0
set hub_cell BUFx12_ASAP7_75t_SL
# A macro clock pin loads about 25 fF, on which a BUFx4 took 56 ps and
# followed its input slew.
set pin_cell BUFx12_ASAP7_75t_SL
set delay_cell BUFx4_ASAP7_75t_SL

proc add_instance {master name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_new {iterm name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $iterm connect $net
  return $net
}

set gate_of [dict create]
foreach entry $macro_pins {
  lassign $entry iterm net_name
  set source [driver [$block findNet $net_name]]
  if {[is_clock_gate $source] && $source ni $branch_cells} {
    dict set gate_of [[$iterm getInst] getName] $source
  }
}

set groups [dict create]
foreach entry $macro_pins {
  lassign $entry iterm net_name
  set macro [[$iterm getInst] getName]
  set key [expr {[dict exists $gate_of $macro] ? [[dict get $gate_of $macro] getName] : $macro}]
  dict lappend groups [list $key $net_name] $iterm
}

set units {}
set index 0
dict for {key iterms} $groups {
  lassign $key group_name net_name
  set points [lmap iterm $iterms {location $iterm}]
  set middle_point [list [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
    [expr {round([mean [lmap point $points {lindex $point 1}]])}]]
  set net [$block findNet $net_name]
  set source [driver $net]
  set hub [add_instance $hub_cell "clock_hub_$index" $middle_point]
  if {[is_clock_gate $source] && $source ni $branch_cells} {
    $source setLocation {*}$middle_point
    $source setPlacementStatus PLACED
    # The gate is part of the trunk's latency, so it is taken in SLVT like
    # the tree cells.
    regsub {_ASAP7_75t_[RL]$} [[$source getMaster] getName] _ASAP7_75t_SL name
    $source swapMaster [[ord::get_db] findMaster $name]
    set root [[$source findITerm CLK] getNet]
    while {[driver $root] ni $branch_cells} {
      set root [[[driver $root] findITerm A] getNet]
    }
    set load [$source findITerm CLK]
    [$hub findITerm A] connect $net
  } else {
    set root $net
    set load [$hub findITerm A]
  }
  set fanout [connect_new [$hub findITerm Y] "clock_hub_$index"]
  foreach iterm $iterms {
    set buffer [add_instance $pin_cell "clock_pin_$index" [location $iterm]]
    [$buffer findITerm A] connect $fanout
    $iterm connect [connect_new [$buffer findITerm Y] "clock_pin_$index"]
    incr index
  }
  lappend units [list $load $iterms $root]
}

# A group's clock runs from its branch root through a trunk of strong
# buffers at most 80 um apart, and then through delay buffers next to the
# group, whose number is set until the pins arrive on target. The trunks
# leave the register trees unloaded but for one input at each root. At a
# 60 um pitch the north groups arrived late with no delay buffer at all.
set spine_cell BUFx12_ASAP7_75t_SL
set spine_pitch 80.0

proc build_trunk {index count} {
  global units delay_cell spine_cell spine_pitch
  lassign [lindex $units $index] load sinks root
  set block [ord::get_db_block]
  set prefix "clock_trunk_${index}_"
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      set net [output_net $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {[$load getNet] ne "NULL"} {
    $load disconnect
  }
  set start [location [output_pin $root]]
  set end [location $load]
  set spine [expr {max(1, int(ceil([distance $start $end] / $spine_pitch)))}]
  lassign $start x0 y0
  lassign $end x1 y1
  set net $root
  for {set step 0} {$step < $spine + $count} {incr step} {
    set share [expr {min(1.0, double($step) / $spine)}]
    set point [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    set master [expr {$step < $spine ? $spine_cell : $delay_cell}]
    set inst [add_instance $master "$prefix$step" $point]
    [$inst findITerm A] connect $net
    set net [connect_new [$inst findITerm Y] "$prefix$step"]
  }
  $load connect $net
}

proc settle_trunks {target} {
  global units lengths
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    set report {}
    for {set index 0} {$index < [llength $units]} {incr index} {
      set error [expr {[mean_arrival [lindex $units $index 1]] - $target}]
      lappend report [format %.0f $error]
      set count [dict get $lengths $index]
      set length [expr {max(0, $count + int(round(-$error / 25.0)))}]
      if {abs($error) > 10.0 && $length != $count} {
        dict set lengths $index $length
        build_trunk $index $length
        incr changed
      }
    }
    puts "cts: trunk round $round, errors $report ps, changed $changed"
    if {!$changed} break
  }
}

# New cells stay where they are put until the trunks are settled, and are
# legalized once at the end.
set lengths [dict create]
for {set index 0} {$index < [llength $units]} {incr index} {
  dict set lengths $index 0
  build_trunk $index 0
}
settle_trunks [expr {$common - $macro_lead}]
set common [balance_branches]
settle_trunks [expr {$common - $macro_lead}]
detailed_placement
estimate_parasitics -placement

# reports
set report [open $build/6_1_cts.rpt w]
puts $report "clock latency at $corners with the tree, ps"
set sinks [clock_sinks]
clock_table $sinks $report
set balance [llength [lmap inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} { set inst } else continue
}]]
puts $report "\nbuffers: $stripped taken out at the root, $balance at the branch roots, $moved leaf buffers moved to their registers"
puts $report "trunk delay buffers by group: [dict values $lengths]"
puts $report $chain_summary

# slew and load of the new clock cells
repair_design
detailed_placement
check_placement
close $report
write_db $build/6_1_cts.odb
