source [file dirname [info script]]/timing.tcl

# First ECO step on the routed block, against sign-off's parasitics: a
# buffer at each port that meets logic directly, slew repair, and hold on the
# scan paths in shift mode. Shift mode has no generated clock, so both
# corners are loaded together here. The nets that change lose their wires,
# and the functional hold step that follows routes them.
foreach corner $corners {
  set spef $::env(SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} {
    error "eco_shift: $spef is missing, so sign-off has not extracted this layout"
  }
}

set ::env(SDC) "constraints/u3a.shift.sdc constraints/u3a.scan.sdc"
set ::clock_tree_built 1
load_design $build/$::env(INPUT)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/[string toupper $corner].spef
}

# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, which would leave most registers unclocked in shift mode. The gates'
# test enables are held at 0 here instead, and the gates pass the clock
# under their functional enables.
set block [ord::get_db_block]
set test_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend test_enables [get_pins [$inst getName]/SE]
  }
}
set_case_analysis 0 $test_enables

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "before the shift-mode ECO at $corners, with sign-off parasitics"
slack_table $report

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# port buffers
# The chains are stitched after the flow buffers its ports, and the reset
# pins go straight to their synchronizers. An input port counts when a load
# on its net is not a buffer or inverter, an output port when its driver is
# not. The clock ports feed the root
# multiplexer, whose cells are the ports' buffers, and scan_mode and scan_en
# are constant in every mode.
set clock_ports {clk_tp scan_clk scan_mode scan_en}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "OUTPUT") != ([$iterm getIoType] eq "OUTPUT")} continue
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set port [$bterm getName]
  set name [regsub -all {[\[\]]} $port _]
  set x [[$bterm getBBox] xCenter]
  set y [[$bterm getBBox] yCenter]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$name -net_name port_net_$name
  lappend buffered $port
}
puts $report "\nport buffers on [llength $buffered] ports: $buffered"

# slew, then hold on the chains
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5

# legalize the new and resized cells alone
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
check_placement

# wires of the nets that changed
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

puts $report "\nafter the shift-mode ECO, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets to route again"
slack_table $report
close $report
write_db $build/$::env(OUTPUT)
