source [file dirname [info script]]/eco_steps.tcl

# Last ECO step: the nets that the edits left without wire are routed, and
# every other wire stays. The whole block is routed globally again, with the
# flow's settings, which gives every net a guide from one routing of the
# block. Routing each editing session's changes incrementally instead (R11)
# took the wires off the nets of a cell that was only swapped to another
# threshold voltage, and left the detailed route as long.
read_db $::env(BUILD_DIR)/$::env(INPUT)
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

set report [open $build/[file rootname $::env(OUTPUT)].rpt w]

# The detailed router can stop with DRT-1231 on a register pin that the
# wires around it leave without an access point, on a net the edits did
# not touch. The error reaches Tcl without the pin's name, so make runs
# this session again with the pins that the log names in RIP_PINS, and
# their nets' wires are taken out here before routing. In R11 the first
# session stopped on config_unit.read_dw0[17]_reg/SE in the third pass;
# the second, with that net's wires out, passed it and stopped on another
# scan enable pin (encap.seg_length[2]_reg/SE) in its third pass.
if {[info exists ::env(RIP_PINS)]} {
  foreach name [split [string trim $::env(RIP_PINS)] " "] {
    if {$name eq ""} continue
    # The router prints the database's name, escapes included.
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: $name, named by DRT-1231, has no net in the database"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "wires of [$net getName] taken out: its pin $name had no access point (DRT-1231)"
  }
}
set unrouted [llength [unrouted_nets $block]]
puts $report "nets without wire after the edits: $unrouted"

if {$unrouted} {
  set threads 12
  if {[info exists ::env(ROUTE_THREADS)]} {
    set threads $::env(ROUTE_THREADS)
  }
  set_thread_count $threads

  source [file dirname [info script]]/route_layers.tcl
  global_route -congestion_iterations 50 -congestion_report_file $build/[file rootname $::env(OUTPUT)]_congestion.rpt

  detailed_route -output_drc $build/[file rootname $::env(OUTPUT)]_drc.rpt
  puts $report "router violations: [detailed_route_num_drvs]"
}

# Sign-off's routing check judges opens. They are listed here too, so that a
# miss shows in the flow's own report.
set open [unrouted_nets $block]
puts $report "nets without wire after routing: [llength $open]"
foreach net [lrange $open 0 19] {
  puts $report "  [$net getName]"
}
if {[llength $open]} {
  puts "eco_route: [llength $open] nets have no wire, see $build/[file rootname $::env(OUTPUT)].rpt"
}
close $report

global_connect
write_db $build/$::env(OUTPUT)
