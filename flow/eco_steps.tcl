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
