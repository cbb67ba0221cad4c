source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/database.tcl

read_db $build/4_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set branches {clk_tp_free clk_tp_gated clk_pb clk_ll}

# clock branch of a flop
# The walk goes back through clock gates and buffers to one of the four root
# branches. An inverter on the way would make a falling-edge flop, which the
# chains do not allow for.
proc branch_of {net} {
  global branches branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} {
    return $branch_cache($name)
  }
  if {$name in $branches} {
    set branch $name
  } else {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      error "scan: clock net $name has no driver and reaches no root branch"
    }
    if {[is_clock_gate $inst]} {
      set branch [branch_of [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set branch [branch_of [[lindex [input_iterms $inst] 0] getNet]]
    } else {
      error "scan: clock net $name is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set branch_cache($name) $branch
  return $branch
}

# flops
set scan_flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend synchronizers $inst
  }
}
if {![llength $scan_flops]} {
  error "scan: the database holds no scan flop"
}

# reset synchronizers
# Only synchronizers have flops with asynchronous clear or set. Their own
# flops have no scan twin, and the plain stages that follow them (fed through
# nothing but buffers and inverters) are left out of the chains as well.
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return NULL
    }
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

set excluded [dict create]
foreach inst $synchronizers {
  dict set excluded [$inst getName] $inst
}
set growing 1
while {$growing} {
  set growing 0
  foreach inst $scan_flops {
    if {[dict exists $excluded [$inst getName]]} continue
    set source [source_flop [$inst findITerm D]]
    if {$source ne "NULL" && [dict exists $excluded [$source getName]]} {
      dict set excluded [$inst getName] $inst
      set growing 1
    }
  }
}

# flops by branch
set domains [dict create]
foreach branch $branches {
  dict set domains $branch {}
}
set stitched 0
foreach inst $scan_flops {
  if {[dict exists $excluded [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$inst getName] has no clock"
  }
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] is a [[$inst getMaster] getName], and every chain flop must capture on the rising edge"
  }
  dict lappend domains [branch_of $clock_net] $inst
  incr stitched
}

# chains per branch, in proportion to the flops
# Every branch gets one chain, and each further chain goes to the branch with
# the longest chains, so that the longest chain, which sets the shift time, is
# as short as the split allows.
set counts [dict create]
set assigned 0
dict for {branch flops} $domains {
  if {[llength $flops]} {
    dict set counts $branch 1
    incr assigned
  }
}
if {$assigned > $chain_count} {
  error "scan: $assigned clock branches for $chain_count chains"
}
while {$assigned < $chain_count} {
  set longest ""
  dict for {branch count} $counts {
    set length [expr {double([llength [dict get $domains $branch]]) / $count}]
    if {$longest eq "" || $length > [lindex $longest 1]} {
      set longest [list $branch $length]
    }
  }
  dict incr counts [lindex $longest 0]
  incr assigned
}

# placement groups
# Each branch is cut along the longer side of its bounding box into groups of
# equal flop count, one group a chain.
proc split_groups {flops count} {
  if {$count <= 1} {
    return [list $flops]
  }
  set xs [lmap inst $flops {lindex [center $inst] 0}]
  set ys [lmap inst $flops {lindex [center $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [center $inst] $axis]}]]
  set lower [expr {$count / 2}]
  set cut [expr {round(double([llength $flops]) * $lower / $count)}]
  set first [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $cut end] {lindex $entry 0}]
  return [concat [split_groups $first $lower] [split_groups $second [expr {$count - $lower}]]]
}

# order within a group
# Flops are visited in horizontal bands from the south, alternating west to
# east and east to west. The band height sqrt(3 A / n) keeps the chain's wire
# about the shortest that such a sweep gives.
proc sweep {flops} {
  set points [lmap inst $flops {concat $inst [center $inst]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $left) * ([tcl::mathfunc::max {*}$ys] - $bottom))}]
  set band [expr {max(1.0, sqrt(3.0 * $area / [llength $flops]))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set row [expr {int(($y - $bottom) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap entry $ordered {lindex $entry 0}]
}

set chains {}
dict for {branch flops} $domains {
  if {![dict exists $counts $branch]} continue
  set groups [split_groups $flops [dict get $counts $branch]]
  set by_x [lsort -integer -index 1 [lmap group $groups {
    list $group [tcl::mathop::+ 0 {*}[lmap inst $group {lindex [center $inst] 0}]]
  }]]
  foreach entry $by_x {
    lappend chains [list $branch [sweep [lindex $entry 0]]]
  }
}

# stitching
# Every SI pin is still on the tie net that synthesis gave it. Each chain
# starts with an AND of scan_in and scan_en and ends with an AND of its last
# flop and scan_en, so that in functional mode both ends are constant, as in
# the RTL, and no timing path runs from scan_in or to scan_out.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set old_si_nets [dict create]

proc place_near {inst bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "scan: port [$bterm getName] is not placed"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report [open $build/5_scan.rpt w]
set listing [open $build/5_scan.chains w]
puts $listing "chain\tclock\tlength\tinverted\tflops"

set index 0
foreach chain $chains {
  lassign $chain branch flops

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: the design has no scan_in\[$index\] or scan_out\[$index\]"
  }

  set in_gate [odb::dbInst_create $block $gate_master "scan_in_gate_$index"]
  [$in_gate findITerm A] connect [$in_port getNet]
  [$in_gate findITerm B] connect [[[lindex $flops 0] findITerm SE] getNet]
  set previous [odb::dbNet_create $block "scan_in_gated_$index"]
  [$in_gate findITerm Y] connect $previous
  place_near $in_gate $in_port

  set inverted 0
  set wire 0.0
  set point [lrange [$in_port getFirstPinLocation] 1 2]
  foreach inst $flops {
    set next [center $inst]
    set wire [expr {$wire + (abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])) / double($dbu)}]
    set point $next
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      set tie [driver $old]
      if {$tie ne "NULL" && ![regexp {^(TIE|BUF)} [[$tie getMaster] getName]]} {
        error "scan: SI of [$inst getName] is already driven by [$tie getName]"
      }
      dict set old_si_nets [$old getName] $old
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    set inverted [expr {!$inverted}]
  }

  set out_net [$out_port getNet]
  set old_driver [driver $out_net]
  if {$old_driver ne "NULL"} {
    foreach iterm [$old_driver getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set old_si_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $old_driver
  }
  set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect [[[lindex $flops end] findITerm SE] getNet]
  [$out_gate findITerm Y] connect $out_net
  place_near $out_gate $out_port

  puts $listing [join [list $index $branch [llength $flops] $inverted [lmap inst $flops {$inst getName}]] "\t"]
  puts $report [format "chain %2d  %-12s  %5d flops  %7.0f um  %s" $index $branch [llength $flops] $wire \
    [expr {$inverted ? "inverted" : "not inverted"}]]
  incr index
}
close $listing

# old ties and their buffers
# Whatever drove the SI pins and the scan outputs is removed once nothing
# reads it.
set removed 0
set pending [dict values $old_si_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]]} continue
  if {[llength [loads $net]]} continue
  set inst [driver $net]
  if {$inst ne "NULL" && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    foreach iterm [input_iterms $inst] {
      lappend pending [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# chain trace
# Each chain is followed again from its scan_in port to its scan_out port, so
# that a broken or shared link stops the flow here.
set traced 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[[lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0] getInst] findITerm Y]
  set net [$net getNet]
  set length 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI A} && [$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[$inst getName] eq "scan_out_gate_$index"} {
          lappend next $inst
        }
      }
    }
    if {[llength $next] != 1} {
      error "scan: chain $index branches or breaks at net [$net getName]"
    }
    set inst [lindex $next 0]
    if {[$inst getName] eq "scan_out_gate_$index"} break
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  if {$length != [llength [lindex $chains $index 1]]} {
    error "scan: chain $index traces $length flops against [llength [lindex $chains $index 1]] stitched"
  }
  incr traced $length
}
if {$traced != $stitched} {
  error "scan: the chains hold $traced of $stitched scan flops"
}

puts $report "\nstitched $stitched flops in $chain_count chains, removed $removed tie and buffer cells"
puts $report "left out: [lsort [dict keys $excluded]]"

# port buffers
# The chains' gates and the reset synchronizers sit directly on their ports.
source [file dirname [info script]]/ports.tcl
set buffered [buffer_logic_ports $block]
puts $report "port buffers on [llength $buffered] ports: $buffered"
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement
write_db $build/5_scan.odb
