source [file dirname [info script]]/timing.tcl

# One corner a session, as in the repair passes: hold at the fast corner,
# setup at the slow one, each against sign-off's own parasitics.
if {[llength $corners] != 1} {
  error "eco: run with CORNERS set to one corner, not $corners"
}
set corner [lindex $corners 0]
set spef $::env(SPEF_DIR)/[string toupper $corner].spef
if {![file exists $spef]} {
  error "eco: $spef is missing, so sign-off has not extracted this layout"
}

set ::clock_tree_built 1
load_design $build/$::env(INPUT)
read_spef $spef

set block [ord::get_db_block]
set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "before the ECO at $corner, with sign-off parasitics"
slack_table $report

# repair
# Cells that stand before the repair are locked, so that only new and
# resized cells move in legalization.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
if {$corner eq "ff"} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 5
} else {
  repair_timing -setup -repair_tns 100 -max_passes 10
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] \
      && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}

# reroute what changed
# A net is routed again when one of its cells is new, resized or moved.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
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
global_route -end_incremental
# Nets that an earlier ECO step changed have no wire yet either.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts $report "\nafter the ECO, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $unrouted nets to route"
if {$unrouted} {
  set_thread_count 12
  detailed_route -output_drc $build/[file rootname $::env(OUTPUT)]_drc.rpt
  puts $report "router violations: [detailed_route_num_drvs]"
}
close $report

global_connect
write_db $build/$::env(OUTPUT)
