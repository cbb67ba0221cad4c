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
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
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

# places: each new gate among the placed cells that it connects, the flops
# beside their neighbour; a gate that connects only new gates waits for them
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
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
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
