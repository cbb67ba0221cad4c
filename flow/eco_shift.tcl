source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_steps.tcl
source [file dirname [info script]]/ports.tcl

# ECO step on the routed block in shift mode, against sign-off's parasitics,
# one corner a session as sign-off times them: port buffers, slew, and hold
# on the scan paths.
set ::env(SDC) "constraints/u3a.shift.sdc constraints/u3a.scan.sdc"

# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, which would leave most registers unclocked in shift mode. The gates'
# test enables are held at 0 here instead, before the constraints are read,
# and the gates pass the clock under their functional enables.
load_routed $build/$::env(INPUT) 1
set block [ord::get_db_block]
set test_enables [clock_gate_test_enables]

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]
puts $report "before the shift-mode ECO at $corners, with sign-off parasitics"
slack_table $report

remove_fillers
set before [cell_snapshot $block]

# scan_en's tree leaves flops on the port's own net, whose wire the shift
# model lumps into the pin, so that the level above's driver took 5 ps more
# there than in the flat block (run R29); the port now gets its buffer too.
set buffered [buffer_logic_ports $block {clk_tp scan_clk scan_mode}]
puts $report "\nport buffers on [llength $buffered] ports: $buffered"

# pins over the slew limit, from the violator report
proc slew_violators {} {
  global build
  sta::redirect_file_begin $build/slew_violators.rpt
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set violators [open $build/slew_violators.rpt]
  set pins {}
  foreach line [split [read $violators] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && $name ni $pins} {
      lappend pins $name
    }
  }
  close $violators
  return $pins
}

# slew
# Nets that case analysis holds constant get no slew, so the test ports and
# the gates' test enables are released meanwhile. repair_design estimates
# some nets afresh and found a miss on a net that the extracted parasitics
# keep within the limit, so it runs only when those show one.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_enables
unset_case_analysis $test_ports
set slew_misses [sta::max_slew_violation_count]
puts $report "\nslew misses with sign-off parasitics: $slew_misses"
if {$slew_misses} {
  # The driver is taken to its faster threshold twin first, one step a
  # round (RVT, LVT, SLVT): same footprint and pins, so no wire changes. A
  # net that still misses gets a second buffer among its far loads, as the
  # clock step splits a leaf. repair_design stays for nets that no buffer
  # drives, since R16's long select net in the encapsulator (44 loads,
  # 0.37 ns at SS) kept its miss through it.
  for {set round 0} {$round < 2 && [sta::max_slew_violation_count]} {incr round} {
    set swapped {}
    foreach name [slew_violators] {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts $report "  $name: not found in the database, left to repair_design"
        continue
      }
      set driver [driver [$iterm getNet]]
      if {$driver eq "NULL" || $driver in $swapped} continue
      set master [[$driver getMaster] getName]
      set twin [faster_twin $master]
      if {$twin eq ""} continue
      $driver swapMaster [[ord::get_db] findMaster $twin]
      lappend swapped $driver
      puts $report "  $name: driver [$driver getName] from $master to $twin"
    }
  }
  set slew_misses [sta::max_slew_violation_count]
  puts $report "slew misses after the threshold swaps: $slew_misses"
  if {$slew_misses} {
    set over [dict create]
    foreach name [slew_violators] {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend over [[$iterm getNet] getName] $iterm
      }
    }
    set unsplit 0
    dict for {name pins} $over {
      set moved [split_net $block [$block findNet $name] $pins slewbuf_split slewnet_split SIGNAL]
      if {$moved eq ""} {
        incr unsplit
        continue
      }
      puts $report "  $name: $moved"
    }
    if {$unsplit} {
      repair_design
    }
  }
}
set_case_analysis 1 $test_ports
set_case_analysis 0 $test_enables

# hold on the chains
# Sign-off reads the same parasitics, so the margin only covers the wires of
# the cells added here. Faster clock cells on the capture side come first;
# they need no route.
puts $report "\nhold below 2 ps, capture branches taken to faster cells:"
puts $report "swaps kept: [speed_capture_branches $block 2 $report]"
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 2

legalize_changes $block $before
set nets [unroute_changes $block $before]

puts $report "\nafter the shift-mode ECO, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $nets nets to route again"
slack_table $report
close $report
write_db $build/$::env(OUTPUT)
