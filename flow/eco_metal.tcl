source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/eco_wires.tcl

set build $::env(BUILD_DIR)
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(CONES)

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
set before [cell_snapshot $block]

# the database keeps a bus bit's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# spares still on their ties, by kind
# Release 1.2's spare cells, as flow/spares.tcl names and ties them.
set high_kinds {NOR2x1 NOR3x1 AO21x1 AOI21x1 AOI22x1 OAI22x1 XOR2x2 XNOR2x2}
set free [dict create]
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_(.+)$} $name -> cluster rest]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    lappend ties $inst
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match ${cluster}_* [[$iterm getNet] getName]])} {
      set tied 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $master $inst
  }
}
if {![dict size $free]} {
  error "eco_metal: the layout holds no free spare"
}

# places that a new cell's nets reach: the pins of an existing net, a
# register's pin, or the cells already given to a new net
set given [dict create]
proc points {reference} {
  global block given
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet [db_name $name]]
    }
    pin {
      if {[dict exists $given $name]} {
        return [list [center [dict get $given $name]]]
      }
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco_metal: no register $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    new {
      set result {}
      foreach {cell pins} [dict get $::new_pins $name] {
        if {[dict exists $given $cell]} {
          lappend result [center [dict get $given $cell]]
        }
      }
      foreach iterm [dict get $::new_loads $name] {
        lappend result [center [$iterm getInst]]
      }
      return $result
    }
  }
  if {$net eq "NULL"} {
    error "eco_metal: no net for $reference in the layout"
  }
  set result {}
  foreach iterm [$net getITerms] {
    lappend result [center [$iterm getInst]]
  }
  return $result
}

# new nets: the cells on each, and the existing register pins that it
# will drive
set new_pins [dict create]
set new_loads [dict create]
foreach cell $eco_cells {
  foreach connection [lindex $cell 2] {
    lassign [lindex $connection 1] kind name
    if {$kind eq "new"} {
      dict lappend new_pins $name [lindex $cell 0] [lindex $connection 0]
      if {![dict exists $new_loads $name]} {
        dict set new_loads $name {}
      }
    }
  }
}
foreach input $eco_inputs {
  lassign $input name pin reference
  lassign $reference kind net_name
  set inst [$block findInst [db_name $name]]
  if {$inst ne "NULL" && $kind eq "new"} {
    dict lappend new_loads $net_name [$inst findITerm $pin]
  }
}

# wire that a cell at a place needs to the points of each of its nets
proc wire_to {place references} {
  lassign $place x y
  set total 0
  foreach reference $references {
    set best inf
    foreach point [points $reference] {
      lassign $point px py
      set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    if {$best ne "inf"} {
      set total [expr {$total + $best}]
    }
  }
  return $total
}

proc take_spare {master references} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
    error "eco_metal: no free spare $master is left"
  }
  set best {}
  set best_wire inf
  foreach inst [dict get $free $master] {
    set wire [wire_to [center $inst] $references]
    if {$wire < $best_wire} {
      set best $inst
      set best_wire $wire
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return [list $best $best_wire]
}

# flops first, beside the register whose clock leaf and chain they join,
# then each gate once the most of its nets have a place
set nets_touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::nets_touched [$net getName] 1
  }
}
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}
foreach register $eco_registers {
  lassign $register name master neighbour_name
  lassign [take_spare $master [list [list pin $neighbour_name QN]]] inst wire
  dict set given $name $inst
  puts $report "register $name ($master) takes [$inst getName] at [um [lindex [center $inst] 0]] [um [lindex [center $inst] 1]], [um [expr {abs([lindex [center $inst] 0] - [lindex [center [$block findInst [db_name $neighbour_name]]] 0]) + abs([lindex [center $inst] 1] - [lindex [center [$block findInst [db_name $neighbour_name]]] 1])}]] um from $neighbour_name"
}
set waiting $eco_cells
while {[llength $waiting]} {
  set best {}
  set best_known -1
  foreach cell $waiting {
    set known 0
    foreach connection [lindex $cell 2] {
      if {[llength [points [lindex $connection 1]]]} {
        incr known
      }
    }
    if {$known > $best_known} {
      set best $cell
      set best_known $known
    }
  }
  lassign $best name master connections
  lassign [take_spare $master [lmap connection $connections {lindex $connection 1}]] inst wire
  dict set given $name $inst
  puts $report "gate $name ($master) takes [$inst getName] at [um [lindex [center $inst] 0]] [um [lindex [center $inst] 1]], wire estimate [um $wire] um"
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}

# nets of the new logic
proc find_net {reference} {
  global block given
  lassign $reference kind name pin
  switch $kind {
    new - net {
      set net [$block findNet [db_name $name]]
    }
    pin {
      set inst [expr {[dict exists $given $name] ? [dict get $given $name] : [$block findInst [db_name $name]]}]
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco_metal: no net for $reference in the layout"
  }
  return $net
}
dict for {name cells} $new_pins {
  if {[$block findNet [db_name $name]] eq "NULL"} {
    odb::dbNet_create $block [db_name $name]
  }
}

# flops: clocked and scan-enabled like their neighbour
foreach register $eco_registers {
  lassign $register name master neighbour_name
  set inst [dict get $given $name]
  set neighbour [$block findInst [db_name $neighbour_name]]
  release $inst
  set output [odb::dbNet_create $block "metal_eco_[string map {. _ \[ _ \] _} $name]"]
  [$inst findITerm QN] connect $output
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# gates
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [dict get $given $name]
  release $inst
  foreach connection $connections {
    lassign $connection pin reference
    set net [find_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# register inputs moved to the new logic
set freed {}
foreach input $eco_inputs {
  lassign $input name pin reference
  set inst [expr {[dict exists $given $name] ? [dict get $given $name] : [$block findInst [db_name $name]]}]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
    if {![string match spare_* [$old getName]]} {
      lappend freed $old
    }
  }
  set net [find_net $reference]
  $iterm connect $net
  touch $net
}

# logic that drives nothing any more, back from the freed inputs
# Each such cell stays where it is, its output open and its inputs on the
# ties of the nearest cluster, and it is marked as a spare is.
proc nearest_tie {inst level} {
  global ties
  set best {}
  set best_distance inf
  lassign [center $inst] x y
  foreach tie $ties {
    if {[string match TIE[expr {$level eq "hi" ? "HI" : "LO"}]* [[$tie getMaster] getName]]} {
      lassign [center $tie] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
  }
  return [output_net $best]
}
set retired {}
set removed_nets 0
while {[llength $freed]} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[llength [loads $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set inst [driver $net]
  if {$inst ne "NULL"} {
    if {[regexp {^(SDF|DFF|ICG|fakeregfile)} [[$inst getMaster] getName]]} {
      error "eco_metal: register [$inst getName] would be left without loads"
    }
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
    set level [expr {$kind in $high_kinds ? "hi" : "lo"}]
    set tie_net [nearest_tie $inst $level]
    foreach iterm [input_iterms $inst] {
      set input_net [$iterm getNet]
      touch $input_net
      $iterm disconnect
      lappend freed $input_net
      $tie_net setDoNotTouch 0
      $iterm connect $tie_net
      touch $tie_net
      $tie_net setDoNotTouch 1
    }
    [output_pin $inst] disconnect
    $inst setDoNotTouch 1
    lappend retired $inst
    puts $report "retired [$inst getName] ([[$inst getMaster] getName]) at [um [lindex [center $inst] 0]] [um [lindex [center $inst] 1]], inputs on [$tie_net getName]"
  }
  dict unset nets_touched [$net getName]
  odb::dbNet_destroy $net
  incr removed_nets
}

# scan: the new flops follow their neighbour in the chain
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
      error "eco_metal: no single chain successor after [$inst getName]"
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
  dict lappend chain_links [db_name $neighbour_name] [[dict get $given $name] getName]
}
dict for {neighbour_name names} $chain_links {
  set successor [chain_successor [$block findInst $neighbour_name]]
  set link [$successor getNet]
  touch $link
  $successor disconnect
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $successor connect $link
  touch $link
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
  error "eco_metal: $inserted of [llength $eco_registers] new flops found a place in the chain listing"
}

# no cell added, removed, moved or resized
set after [cell_snapshot $block]
if {[dict size $after] != [dict size $before]} {
  error "eco_metal: [dict size $before] cells before the edit and [dict size $after] after"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "eco_metal: cell $name changed"
  }
}

# wires of every net whose pins changed; the route takes them again. A
# routed net that only gained pins keeps its wire, and the route adds a
# branch from the new pins to it (eco_branches), so that its other pins
# keep their access beside the held wires of their neighbours.
proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return $names
}
set released [odb::dbDatabase_create]
odb::read_db $released $::env(START)
set released_block [[$released getChip] getBlock]
set rerouted 0
set grown 0
set branch_file [open $build/eco_branches w]
set wire_file [open $build/eco_branch_wires w]
dict for {name flag} $nets_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    set old [$released_block findNet $name]
    set old_pins [pin_names $old]
    set new_pins [pin_names $net]
    set gained [lmap pin $new_pins {expr {$pin in $old_pins ? [continue] : $pin}}]
    set lost [lmap pin $old_pins {expr {$pin in $new_pins ? [continue] : $pin}}]
    if {[llength $gained] && ![llength $lost] && ![llength [$net getBTerms]]} {
      puts $branch_file [list $name {*}$gained]
      puts $wire_file [list $name $gained [wire_ops $net]]
      puts $report "branch: $name keeps its wire and gains [join $gained {, }]"
      incr grown
      incr rerouted
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
close $branch_file
close $wire_file
odb::dbDatabase_destroy $released
puts $report "\n[dict size $given] spares taken, [llength $retired] cells retired as spares, 0 cells added, removed, moved or resized, $rerouted nets to route again ($grown of them by a branch to their kept wire), $removed_nets nets removed"
dict for {master insts} $free {
  puts $report "left: [llength $insts] $master"
}
close $report
write_db $build/$::env(OUTPUT)
